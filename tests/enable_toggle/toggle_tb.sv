// ENABLE toggle in the average phase
`timescale 1ns/1ps

module toggle_tb;

  parameter int LAGS = 3;

  localparam int          ENTRIES      = 16 * LAGS;
  localparam int          SEGMENT      = 2048;
  localparam logic [11:0] ADDR_CTRL    = 12'h800;
  localparam logic [11:0] ADDR_STATUS  = 12'h803;
  localparam logic [11:0] ADDR_VERSION = 12'h804;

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

  cpcal #(
    .LAGS (LAGS)
  ) dut (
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

  // Run settings
  int          loop_delay;
  string       inject;
  bit          quick;
  logic [31:0] ctrl_on;
  int          trials;
  int          failures;

  // Clocks, the register clock off the core edges
  int unsigned cyc;

  initial begin
    clk_core = 1'b0;
    cyc = 0;
    #0.001;
    forever begin
      #3.63635;
      clk_core = ~clk_core;
      if (clk_core)
        cyc = cyc + 1;
    end
  end

  initial begin
    clk_reg = 1'b0;
    #3.141;
    forever #10.0 clk_reg = ~clk_reg;
  end

  // Random numbers
  int unsigned rng_state = 32'h2545_F491;
  int unsigned sum_state = 32'h9E37_79B9;

  function automatic logic [31:0] rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  // Drive a random coupled sum so that every dump differs
  always @(negedge clk_core) begin
    sum_state = sum_state ^ (sum_state << 13);
    sum_state = sum_state ^ (sum_state >> 17);
    sum_state = sum_state ^ (sum_state << 5);
    sum_i <= sum_state[11:0];
    sum_q <= sum_state[27:16];
  end

  // Register host, one four-phase access on clk_reg
  task automatic reg_access(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int count;
    @(negedge clk_reg);
    reg_we    = we;
    reg_addr  = addr;
    reg_wdata = wdata;
    reg_req   = 1'b1;
    count = 0;
    do begin
      @(negedge clk_reg);
      count = count + 1;
      if (count > 400)
        $fatal(1, "FAIL no acknowledge for 0x%03h", addr);
    end while (!reg_ack);
    rdata   = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack)
      @(negedge clk_reg);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, 32'h0, data);
  endtask

  // Watch state of one average phase
  logic [23:0] snap_i  [ENTRIES];
  logic [23:0] snap_q  [ENTRIES];
  bit          changed [ENTRIES];
  bit          watching;
  bit          shift_due;
  int          reads;
  int          shifts;
  int          overwrites;
  int          phases;
  int unsigned boundary_cyc;
  int unsigned phase_cyc;
  int unsigned read_end_cyc;
  int unsigned done_cyc;
  int unsigned load_in_phase_cyc;
  int unsigned fall_cyc;
  int unsigned rise_cyc;
  int unsigned load_after_rise_cyc;
  event        boundary_due;
  event        phase_began;

  function automatic logic [23:0] chain_i_at(int position);
    return dut.u_bank.chain_i[24*position +: 24];
  endfunction

  function automatic logic [23:0] chain_q_at(int position);
    return dut.u_bank.chain_q[24*position +: 24];
  endfunction

  function automatic string entry_name(int index);
    return $sformatf("entry %0d (chain %0d lag %0d)", index, index / LAGS, index % LAGS);
  endfunction

  // Number ENABLE edges by the first clock edge that samples the new level
  always @(posedge dut.enable) begin
    rise_cyc = cyc + 1;
    load_after_rise_cyc = 0;
  end

  always @(negedge dut.enable)
    fall_cyc = cyc + 1;

  // Sample between edges; each check sees the state after the last rising edge
  always @(negedge clk_core) begin
    if (shift_due)
      shifts = shifts + 1;
    shift_due = 1'b0;

    // Record the first dump load after a rise
    if (dut.u_bank.load_group != 0 && load_after_rise_cyc == 0 && rise_cyc != 0)
      load_after_rise_cyc = cyc + 1;

    // Flag a boundary whose dump will be averaged
    if (dut.u_lag.seg_start && dut.u_lag.seg_dump && !dut.u_lag.seg_first && !dut.u_lag.seg_straddle) begin
      boundary_cyc = cyc;
      -> boundary_due;
    end

    if (watching) begin
      // Check that every unread entry still holds its dump
      for (int index = reads; index < ENTRIES; index++) begin
        int position;
        position = index - shifts;
        if (position >= 0 && !changed[index] &&
            (chain_i_at(position) !== snap_i[index] || chain_q_at(position) !== snap_q[index])) begin
          changed[index] = 1'b1;
          overwrites = overwrites + 1;
          $display("FAIL cycle %0d (phase +%0d): %s changed from (%0d, %0d) to (%0d, %0d) before its read",
                   cyc, cyc - phase_cyc, entry_name(index), $signed(snap_i[index]), $signed(snap_q[index]),
                   $signed(chain_i_at(position)), $signed(chain_q_at(position)));
        end
      end

      // Note any dump load before the last read
      if (dut.u_bank.load_group != 0 && load_in_phase_cyc == 0)
        load_in_phase_cyc = cyc + 1;

      // Compare the head with the entry the unit takes at the next edge
      if (dut.u_avgu.valid[2]) begin
        if (!changed[reads] && (dut.u_bank.dump_i !== snap_i[reads] || dut.u_bank.dump_q !== snap_q[reads])) begin
          changed[reads] = 1'b1;
          overwrites = overwrites + 1;
          $display("FAIL cycle %0d (phase +%0d): the unit read %s as (%0d, %0d), dumped (%0d, %0d)",
                   cyc, cyc - phase_cyc, entry_name(reads), $signed(dut.u_bank.dump_i),
                   $signed(dut.u_bank.dump_q), $signed(snap_i[reads]), $signed(snap_q[reads]));
        end
        reads = reads + 1;
        if (reads == ENTRIES) begin
          read_end_cyc = cyc + 1;
          watching = 1'b0;
        end
      end
    end

    if (dut.u_avgu.avg_done && done_cyc == 0)
      done_cyc = cyc;

    // Take the dump when the phase starts
    if (dut.u_avgu.avg_start && !watching) begin
      for (int index = 0; index < ENTRIES; index++) begin
        snap_i[index]  = chain_i_at(index);
        snap_q[index]  = chain_q_at(index);
        changed[index] = 1'b0;
      end
      watching          = 1'b1;
      reads             = 0;
      shifts            = 0;
      overwrites        = 0;
      phase_cyc         = cyc;
      read_end_cyc      = 0;
      done_cyc          = 0;
      load_in_phase_cyc = 0;
      phases            = phases + 1;
      -> phase_began;
    end

    if (dut.u_avgu.dump_shift)
      shift_due = 1'b1;
  end

  // Corrupt one unread dump register for one cycle
  logic [23:0] corrupt_dump;

  task automatic corrupt_value();
    wait (reads == ENTRIES / 2);
    @(negedge clk_core);
    corrupt_dump = dut.u_bank.chain[4].lag[1].u_acc.dump_i ^ 24'h00_0100;
    $display("inject: dump register of chain 4 lag 1 forced to a new value at cycle %0d (phase +%0d)",
             cyc, cyc - phase_cyc);
    force dut.u_bank.chain[4].lag[1].u_acc.dump_i = corrupt_dump;
    @(negedge clk_core);
    release dut.u_bank.chain[4].lag[1].u_acc.dump_i;
  endtask

  // Load the dump registers once in mid-phase
  task automatic corrupt_load();
    wait (reads == ENTRIES / 2);
    @(negedge clk_core);
    $display("inject: dump load forced at cycle %0d (phase +%0d)", cyc + 1, cyc + 1 - phase_cyc);
    force dut.u_bank.load_group = 4'hF;
    @(negedge clk_core);
    release dut.u_bank.load_group;
  endtask

  function automatic string offset(int value);
    return value < 0 ? $sformatf("%0d", value) : $sformatf("+%0d", value);
  endfunction

  // Wait for the phase's reads and the first dump after the rise, then report
  task automatic finish_trial(input string label, input int unsigned start_cyc);
    int unsigned limit;
    string       verdict;
    int          fall_offset;
    int          rise_offset;
    limit = cyc + 3 * SEGMENT;
    while ((watching || done_cyc == 0 || load_after_rise_cyc == 0) && cyc < limit)
      @(negedge clk_core);
    trials = trials + 1;
    fall_offset = int'(fall_cyc) - int'(phase_cyc);
    rise_offset = int'(rise_cyc) - int'(phase_cyc);
    if (phase_cyc < start_cyc) begin
      failures = failures + 1;
      $display("FAIL %s: no average phase started after cycle %0d", label, start_cyc);
      return;
    end
    if (watching || reads != ENTRIES || overwrites != 0 || load_in_phase_cyc != 0 || load_after_rise_cyc == 0) begin
      failures = failures + 1;
      verdict = "FAIL";
    end else begin
      verdict = "PASS";
    end
    $display("%s %s: ENABLE low at %s, high at %s; %0d of %0d entries read by %s, %0d changed, %s, phase done at %s; first dump after the rise at %s, %0d cycles after the last read",
             verdict, label, offset(fall_offset), offset(rise_offset), reads, ENTRIES,
             offset(int'(read_end_cyc) - int'(phase_cyc)), overwrites,
             load_in_phase_cyc == 0 ? "no load before the last read" :
                                      $sformatf("dump load at %s", offset(int'(load_in_phase_cyc) - int'(phase_cyc))),
             offset(int'(done_cyc) - int'(phase_cyc)), offset(int'(load_after_rise_cyc) - int'(phase_cyc)),
             int'(load_after_rise_cyc) - int'(read_end_cyc));
  endtask

  // Force ENABLE low from edge +fall for low cycles; edge 0 raises avg_start
  task automatic force_trial(input int fall, input int low);
    int unsigned start_cyc;
    @(boundary_due);
    start_cyc = cyc;
    while (int'(cyc) < int'(boundary_cyc) + 2 + fall)
      @(negedge clk_core);
    force dut.enable = 1'b0;
    repeat (low) @(negedge clk_core);
    release dut.enable;
    finish_trial($sformatf("forced, fall %s low %0d", offset(fall), low), start_cyc);
  endtask

  // Clear and set ENABLE through the register port, delay cycles after an averaged boundary
  task automatic port_trial(input int delay);
    int unsigned start_cyc;
    @(boundary_due);
    start_cyc = cyc;
    repeat (delay) @(negedge clk_core);
    reg_write(ADDR_CTRL, ctrl_on & ~32'h1);
    reg_write(ADDR_CTRL, ctrl_on);
    finish_trial($sformatf("register port, delay %0d", delay), start_cyc);
  endtask

  // Bring the block up: resets, sequence set, swap with ENABLE low, then ENABLE
  task automatic bring_up();
    logic [31:0] data;
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    repeat (10) @(negedge clk_reg);
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    repeat (10) @(negedge clk_reg);

    reg_read(ADDR_VERSION, data);
    if (data[11:8] != LAGS)
      $fatal(1, "FAIL VERSION reads 0x%08h, expected LAGS %0d", data, LAGS);
    $display("bring-up: VERSION 0x%08h", data);

    for (int word = 0; word < 256; word++)
      reg_write(12'(word), rand32());
    reg_write(ADDR_CTRL, 32'h0000_2424);
    reg_read(ADDR_STATUS, data);
    if (data[1:0] != 2'b11)
      $fatal(1, "FAIL STATUS 0x%08h after the swap, expected both readers on set B", data);
    $display("bring-up: sequence set B written and swapped in");

    ctrl_on = 32'h0000_2423 | (32'(loop_delay) << 16);
    reg_write(ADDR_CTRL, ctrl_on);
    $display("bring-up: CTRL 0x%08h (ENABLE, HOLD, LOOP_DELAY %0d) at cycle %0d", ctrl_on, loop_delay, cyc);
  endtask

  initial begin
    int last_fall;
    reg_req    = 1'b0;
    reg_we     = 1'b0;
    reg_addr   = 12'h0;
    reg_wdata  = 32'h0;
    beam_in    = '0;
    sum_i      = '0;
    sum_q      = '0;
    corr_ready = 1'b1;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = '0;
    trials     = 0;
    failures   = 0;
    phases     = 0;
    watching   = 1'b0;
    shift_due  = 1'b0;
    fall_cyc   = 0;
    rise_cyc   = 0;
    load_after_rise_cyc = 0;
    if (!$value$plusargs("loop_delay=%d", loop_delay))
      loop_delay = 0;
    if (!$value$plusargs("inject=%s", inject))
      inject = "";
    quick = $test$plusargs("quick");
    $display("toggle: LAGS %0d, %0d dump entries, LOOP_DELAY %0d%s", LAGS, ENTRIES, loop_delay,
             inject == "" ? "" : $sformatf(", inject %s", inject));

    bring_up();

    // Let the first averaged phase run untouched
    @(phase_began);
    while (watching)
      @(negedge clk_core);
    $display("toggle: first averaged phase at cycle %0d read %0d entries by +%0d, %0d changed",
             phase_cyc, reads, read_end_cyc - phase_cyc, overwrites);
    if (overwrites != 0)
      failures = failures + 1;

    // Check the check once on a bad input
    if (inject != "") begin
      fork
        force_trial(2, 1);
        if (inject == "load")
          corrupt_load();
        else
          corrupt_value();
      join
    end else begin
      // One-cycle low time, fall swept over the phase
      last_fall = quick ? 12 : 2 * ENTRIES + 8;
      for (int fall = -2; fall <= last_fall; fall++)
        force_trial(fall, 1);

      // Longer low times early in the phase
      for (int fall = -2; fall <= (quick ? 2 : 10); fall++)
        for (int low = 2; low <= 128; low = low * 2)
          force_trial(fall, low);

      // The register port's own fall and rise
      for (int delay = 0; delay <= 2 * ENTRIES + 8; delay += (quick ? 25 : 2))
        port_trial(delay);
    end

    $display("toggle: %0d trials, %0d failed, %0d phases", trials, failures, phases);
    if (failures == 0) begin
      $display("TOGGLE PASS");
    end else begin
      $display("TOGGLE FAIL");
      $error("%0d of %0d trials failed", failures, trials);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20_000_000.0;
    $display("FAIL watchdog: run did not end within 20 ms of simulated time");
    $fatal(1, "watchdog");
  end

endmodule
