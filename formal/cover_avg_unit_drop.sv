// Drop's average unit of release 1.1 against the one with unconditional loads

module cover_avg_unit_drop #(
    parameter LAGS = 3
) (
    (* gclk *)
    input  wire         step,
    input  wire         rst_n,
    input  wire         avg_start,
    input  wire         clear_loaded,
    input  wire         clear_first,
    input  wire [3:0]   avg_shift_cfg,
    input  wire [399:0] thresholds,
    input  wire [3:0]   reload_cfg,
    input  wire [23:0]  dump_i,
    input  wire [23:0]  dump_q,
    input  wire [63:0]  avg_rdata
);

    // Run the core clock from the proof's own steps
    reg clk = 1'b0;
    reg started = 1'b0;

    wire [523:0] inputs = {rst_n, avg_start, clear_loaded, clear_first, avg_shift_cfg, thresholds,
                           reload_cfg, dump_i, dump_q, avg_rdata};
    reg  [523:0] inputs_last;

    always @(posedge step) begin
        clk <= !clk;
        started <= 1'b1;
        inputs_last <= inputs;
    end

    // Start in reset, and change inputs only as the clock rises, as flops do
    always @(*) begin
        if (!started)
            assume (!rst_n);
        if (started && !clk)
            assume (inputs == inputs_last);
    end

    wire         done_a;
    wire [127:0] withheld_a;
    wire [7:0]   reloads_a;
    wire         shift_a;
    wire         en_a;
    wire         we_a;
    wire [5:0]   addr_a;
    wire [63:0]  wdata_a;

    avg_unit_r11drop #(
        .LAGS (LAGS)
    ) u_a (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .avg_start     (avg_start),
        .avg_done      (done_a),
        .clear_loaded  (clear_loaded),
        .clear_first   (clear_first),
        .avg_shift_cfg (avg_shift_cfg),
        .thresholds    (thresholds),
        .reload_cfg    (reload_cfg),
        .withheld      (withheld_a),
        .reload_count  (reloads_a),
        .dump_i        (dump_i),
        .dump_q        (dump_q),
        .dump_shift    (shift_a),
        .avg_en        (en_a),
        .avg_we        (we_a),
        .avg_addr      (addr_a),
        .avg_wdata     (wdata_a),
        .avg_rdata     (avg_rdata)
    );

    wire         done_b;
    wire [127:0] withheld_b;
    wire [7:0]   reloads_b;
    wire         shift_b;
    wire         en_b;
    wire         we_b;
    wire [5:0]   addr_b;
    wire [63:0]  wdata_b;

    avg_unit #(
        .LAGS (LAGS)
    ) u_b (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .avg_start     (avg_start),
        .avg_done      (done_b),
        .clear_loaded  (clear_loaded),
        .clear_first   (clear_first),
        .avg_shift_cfg (avg_shift_cfg),
        .thresholds    (thresholds),
        .reload_cfg    (reload_cfg),
        .withheld      (withheld_b),
        .reload_count  (reloads_b),
        .dump_i        (dump_i),
        .dump_q        (dump_q),
        .dump_shift    (shift_b),
        .avg_en        (en_b),
        .avg_we        (we_b),
        .avg_addr      (addr_b),
        .avg_wdata     (wdata_b),
        .avg_rdata     (avg_rdata)
    );

    // Every output, in every step
    always @(*) begin
        assert ({done_a, shift_a, en_a, we_a, addr_a, wdata_a} == {done_b, shift_b, en_b, we_b, addr_b, wdata_b});
        assert (withheld_a == withheld_b && reloads_a == reloads_b);
    end

`ifndef WRONG_ENABLE
    // Help the induction: every register and gate latch matches
    always @(*) begin
        assert (u_a.active == u_b.active && u_a.toggle == u_b.toggle && u_a.entry == u_b.entry);
        assert (u_a.chain == u_b.chain && u_a.lag == u_b.lag && u_a.shift == u_b.shift);
        assert (u_a.loaded == u_b.loaded && u_a.consecutive == u_b.consecutive && u_a.withhold == u_b.withhold);
        assert (u_a.held_loaded == u_b.held_loaded && u_a.held_first == u_b.held_first);
        assert (u_a.valid == u_b.valid && u_a.last_lag == u_b.last_lag && u_a.last_entry == u_b.last_entry);
        assert (u_a.diff_i == u_b.diff_i && u_a.diff_q == u_b.diff_q);
        assert (u_a.old_i == u_b.old_i && u_a.old_q == u_b.old_q);
        assert (u_a.delta_i == u_b.delta_i && u_a.delta_q == u_b.delta_q);
        assert (u_a.base_i == u_b.base_i && u_a.base_q == u_b.base_q);
        assert (u_a.mean_i == u_b.mean_i && u_a.mean_q == u_b.mean_q);
        assert (u_a.deviation_i == u_b.deviation_i && u_a.deviation_q == u_b.deviation_q);
        assert (u_a.extent_i == u_b.extent_i && u_a.extent_q == u_b.extent_q);
        assert (u_a.u_gate.u_cell.open == u_b.u_gate.u_cell.open);
        assert (u_a.u_pipe_gate.u_cell.open == u_b.u_pipe_gate.u_cell.open);
        assert (u_a.u_loaded_gate.u_cell.open == u_b.u_loaded_gate.u_cell.open);
    end

    genvar stage;
    generate
        for (stage = 1; stage <= 9; stage = stage + 1) begin : pipe_match
            always @(*)
                assert (u_a.addr_pipe[stage] == u_b.addr_pipe[stage] && u_a.chain_pipe[stage] == u_b.chain_pipe[stage]);
        end
    endgenerate

    genvar chain;
    generate
        for (chain = 0; chain < 16; chain = chain + 1) begin : gate_match
            always @(*)
                assert (u_a.counter[chain].u_cg_count.u_cell.open == u_b.counter[chain].u_cg_count.u_cell.open);
        end
    endgenerate
`endif

`ifdef WRONG_ENABLE
    // The loaded bits' gate held open, for the task that must fail
    (* keep *)
    wire loaded_enable_wrong = 1'b1;

    // Hold the data inputs at fixed values, so that only the control path
    // has to reach the failure
    always @(*)
        assume (dump_i == 24'd1 && dump_q == 24'd0 && avg_rdata == 64'd0 && thresholds == 400'd0
                && avg_shift_cfg == 4'd1 && reload_cfg == 4'd0);
`endif

endmodule
