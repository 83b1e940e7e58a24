// cpcal scan chain flush test
`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 9;
  localparam int MAX_BITS = 8192;
  localparam real HALF_PERIOD = 20.0;

  // DUT pins
  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         clk_reg = 1'b0;
  logic         rst_reg_n = 1'b1;
  logic [263:0] beam_in = '0;
  wire  [263:0] beam_out;
  logic [11:0]  sum_i = '0;
  logic [11:0]  sum_q = '0;
  wire  [31:0]  chip_data;
  wire          corr_valid;
  wire  [3:0]   corr_chain;
  wire  [1:0]   corr_word;
  wire  [31:0]  corr_data;
  logic         corr_ready = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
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

  // Shift both clocks together at the shift rate
  always #(HALF_PERIOD) clk_core = ~clk_core;
  always #(HALF_PERIOD) clk_reg = ~clk_reg;

  int expected [CHAINS];
  bit pattern [CHAINS][MAX_BITS];
  bit observed [CHAINS][MAX_BITS];
  int bits;
  int failures = 0;

  // Find the delay at which a chain's output repeats its input
  function automatic int measured_length(int chain);
    for (int delay = 0; delay < bits - 64; delay++) begin
      bit match;
      match = 1'b1;
      for (int t = delay; t < bits; t++) begin
        if (observed[chain][t] != pattern[chain][t - delay]) begin
          match = 1'b0;
          break;
        end
      end
      if (match) return delay;
    end
    return -1;
  endfunction

  initial begin
    int seed;
    int longest;
    seed = 1;
    longest = 0;
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, expected[chain])) begin
        $display("BENCH FAIL: no expected length for chain %0d", chain);
        $finish;
      end
      if (expected[chain] > longest) longest = expected[chain];
    end
    bits = longest + 256;
    if (bits > MAX_BITS) begin
      $display("BENCH FAIL: chains of %0d flops exceed the bench's %0d bits", longest, MAX_BITS);
      $finish;
    end

    // Draw a pattern for every chain
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int t = 0; t < bits; t++) pattern[chain][t] = 1'($urandom);
    end
    $display("scan: shifting %0d bits through %0d chains, scan_en and test_mode high", bits, CHAINS);

    // Read the outputs and present the next bit between rising edges
    for (int t = 0; t < bits; t++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][t] = scan_out[chain];
        scan_in[chain] = pattern[chain][t];
      end
      if (t % 1024 == 0) $display("scan: bit %0d of %0d", t, bits);
    end

    // Compare each chain's length and content
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      length = measured_length(chain);
      if (length < 0) begin
        $display("scan: chain %0d is broken: scan_out never repeats scan_in (expected %0d flops)",
                 chain, expected[chain]);
        failures++;
      end else if (length != expected[chain]) begin
        $display("scan: chain %0d holds %0d flops, expected %0d", chain, length, expected[chain]);
        failures++;
      end else begin
        $display("scan: chain %0d holds %0d flops and returns all %0d bits shifted in",
                 chain, length, bits - length);
      end
    end
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

  // Stop a hung run
  initial begin
    #(2.0 * HALF_PERIOD * (MAX_BITS + 100));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
