// cpcal reset X check
`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_HALF = 7.2727 / 2.0;
  localparam real REG_HALF = 10.0;
  localparam int WATCH_CYCLES = 200;

  // DUT pins
  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'bx;
  logic         clk_reg = 1'b0;
  logic         rst_reg_n = 1'bx;
  logic [263:0] beam_in;
  wire  [263:0] beam_out;
  logic [11:0]  sum_i;
  logic [11:0]  sum_q;
  wire  [31:0]  chip_data;
  wire          corr_valid;
  wire  [3:0]   corr_chain;
  wire  [1:0]   corr_word;
  wire  [31:0]  corr_data;
  logic         corr_ready = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [8:0]   scan_in = '0;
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

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(REG_HALF) clk_reg = ~clk_reg;

  string names [5] = '{"corr_valid", "reg_ack", "chip_data", "corr_chain", "corr_word"};
  int unknown [5] = '{0, 0, 0, 0, 0};
  bit watching = 1'b0;

  // Count the cycles in which a control output holds X or Z
  always @(negedge clk_core) begin
    if (watching) begin
      logic [4:0] seen;
      seen = {$isunknown(corr_word), $isunknown(corr_chain), $isunknown(chip_data),
              $isunknown(reg_ack), $isunknown(corr_valid)};
      for (int index = 0; index < 5; index++) begin
        if (seen[index]) begin
          if (unknown[index] == 0) $display("xcheck: %s unknown at %0t", names[index], $time);
          unknown[index]++;
        end
      end
    end
  end

  initial begin
    int failures;
    $timeformat(-9, 1, " ns", 10);
    beam_in = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    sum_i = 12'($urandom);
    sum_q = 12'($urandom);

    // Run the clocks from an unknown state with the resets unknown too
    $display("xcheck: clocks running, resets and every register unknown");
    repeat (4) @(posedge clk_reg);

    // Apply both resets, then release them apart
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    $display("xcheck: both resets applied at %0t", $time);
    repeat (4) @(posedge clk_reg);
    #3.1 rst_reg_n = 1'b1;
    $display("xcheck: rst_reg_n released at %0t", $time);
    repeat (3) @(posedge clk_core);
    #1.3 rst_core_n = 1'b1;
    $display("xcheck: rst_core_n released at %0t", $time);

    // Watch the control outputs once both releases are through their synchronisers
    repeat (4) @(posedge clk_reg);
    watching = 1'b1;
    $display("xcheck: watching the control outputs for %0d clk_core cycles from %0t", WATCH_CYCLES, $time);
    repeat (WATCH_CYCLES) @(posedge clk_core);
    watching = 1'b0;

    failures = 0;
    for (int index = 0; index < 5; index++) begin
      if (unknown[index] != 0) begin
        $error("xcheck: %s was unknown in %0d of %0d cycles", names[index], unknown[index], WATCH_CYCLES);
        failures++;
      end else begin
        $display("xcheck: %s known in all %0d cycles", names[index], WATCH_CYCLES);
      end
    end
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d control outputs unknown after reset", failures);
    $finish;
  end

  // Stop a hung run
  initial begin
    #20000;
    $error("xcheck: watchdog");
    $finish;
  end

endmodule
