// cpcal testbench
`timescale 1ns/1ps

module cpcal_tb;

  // DUT pins
  logic         clk_core;
  logic         rst_core_n;
  logic         clk_reg;
  logic         rst_reg_n;
  logic [263:0] beam_in;
  wire  [263:0] beam_out;
  logic [11:0]  sum_i;
  logic [11:0]  sum_q;
  wire  [31:0]  chip_data;
  wire          corr_valid;
  wire  [3:0]   corr_chain;
  wire  [1:0]   corr_word;
  wire  [31:0]  corr_data;
  logic         corr_ready;
  logic         reg_req;
  logic         reg_we;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [8:0]   scan_in;
  wire  [8:0]   scan_out;

  cpcal dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .beam_in    (beam_in),
    .beam_out   (beam_out),
    .sum_i      (sum_i),
    .sum_q      (sum_q),
    .chip_data  (chip_data),
    .corr_valid (corr_valid),
    .corr_chain (corr_chain),
    .corr_word  (corr_word),
    .corr_data  (corr_data),
    .corr_ready (corr_ready),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Register map
  localparam logic [11:0] ADDR_CTRL    = 12'h800;
  localparam logic [11:0] ADDR_AREF    = 12'h801;
  localparam logic [11:0] ADDR_AMIN    = 12'h802;
  localparam logic [11:0] ADDR_STATUS  = 12'h803;
  localparam logic [11:0] ADDR_VERSION = 12'h804;
  localparam logic [31:0] CTRL_RESET   = 32'h0000_2420;
  localparam logic [31:0] CTRL_MASK    = 32'h00FF_FF37;
  localparam logic [31:0] AREF_RESET   = 32'h0000_1000;
  localparam logic [31:0] AMIN_RESET   = 32'h0000_0040;

  localparam int SEGMENT   = 2048;
  localparam int MAX_PASS  = 64;
  localparam int SOLVE_MAX = 1600;

  // Run settings
  string       test_name;
  string       then_name;
  string       case_base;
  string       case_list;
  int unsigned seed;
  bit          swap_busy;
  real         period_ns;
  int          lags;
  int          errors;
  bit          finished;
  int unsigned rng_state;

  // Case data
  logic [31:0] setup_mem  [0:63];
  logic [31:0] seq_mem    [0:255];
  logic [31:0] table_mem  [0:767];
  logic [31:0] words_mem  [0:MAX_PASS*64-1];
  logic [31:0] avg_mem    [0:127];
  logic [31:0] result_mem [0:127];
  string       case_name;
  logic [31:0] case_ctrl;
  logic [15:0] case_aref;
  logic [15:0] case_amin;
  int          case_passes;
  int          case_flags;
  int          loop_p;
  logic [31:0] seq_next_mem   [0:255];
  logic [31:0] table_next_mem [0:767];
  logic [31:0] avg_swap_mem   [0:127];
  logic [31:0] avg_boundary_mem [0:127];
  int          passes_before;
  int          passes_next;
  int          amp_i [0:15];
  int          amp_q [0:15];
  int          delay [0:15];

  // Random numbers, independent of the simulator's generator
  function automatic logic [31:0] rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  // Reporting
  function automatic void finish_run();
    if (!finished) begin
      finished = 1'b1;
      $display("%0d register accesses met the latency bounds, %0d of them right after a withdrawn request",
               lat_checked, lat_settled);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors = errors + 1;
    $display("BENCH FAIL at %0.3f ns (core cycle %0d): %s", $realtime, cyc, message);
    if (errors >= 20) begin
      $display("too many errors, stopping");
      finish_run();
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // Clocks and cycle counts
  int unsigned cyc;
  int unsigned reg_cyc;
  int          half_core_ps;
  realtime     core_rise_time;

  initial begin
    clk_core = 1'b0;
    cyc = 0;
    period_ns = 7.2727;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.2727;
    half_core_ps = int'(period_ns * 500.0);
    #0.001;
    forever begin
      #(half_core_ps * 0.001);
      clk_core = ~clk_core;
      if (clk_core) begin
        cyc = cyc + 1;
        core_rise_time = $realtime;
      end
    end
  end

  // The register clock starts at an odd picosecond so that its edges never meet the core edges
  initial begin
    clk_reg = 1'b0;
    reg_cyc = 0;
    #3.141;
    forever begin
      #10.0;
      clk_reg = ~clk_reg;
      if (clk_reg)
        reg_cyc = reg_cyc + 1;
    end
  end

  `include "cpcal_tb_host.svh"
  `include "cpcal_tb_core.svh"
  `include "cpcal_tb_tests.svh"

  // Watchdog on simulated time
  initial begin
    #4_000_000.0;
    fail("watchdog: run did not end within 4 ms of simulated time");
    finish_run();
  end

  // Test selection
  initial begin
    errors = 0;
    finished = 1'b0;
    lags = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("case=%s", case_base))
      case_base = "workload";
    if (!$value$plusargs("cases=%s", case_list))
      case_list = "";
    swap_busy = $test$plusargs("swap_busy");
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h0100_0193);
    if (rng_state == 0)
      rng_state = 1;
    $display("cpcal bench: test %s, seed %0d, clk_core period %0.4f ns", test_name, seed, period_ns);

    case (test_name)
      "workload":    test_workload();
      "reset_core":  test_reset_core();
      "reset_ack":   test_reset_ack();
      "reset_reg":   test_reset_reg();
      "resets_both": test_resets_both();
      "swap":        test_swap();
      "stall":       test_stall();
      "stall_tables": test_stall_tables();
      "traffic":     test_traffic();
      "cases":       test_cases();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    // run the test named by +then= after the first and its parts
    if ($value$plusargs("then=%s", then_name)) begin
      $display("cpcal bench: then test %s", then_name);
      case (then_name)
        "stall_tables": test_stall_tables();
        "reset_ack":    test_reset_ack();
        default:        fail($sformatf("unknown test %s after the first", then_name));
      endcase
    end

    finish_run();
  end

endmodule
