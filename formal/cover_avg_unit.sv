// Average unit of release 1.1 against the one with unconditional loads

module cover_avg_unit #(
    parameter LAGS = 3
) (
    (* gclk *)
    input  wire        step,
    input  wire        rst_n,
    input  wire        avg_start,
    input  wire        clear_loaded,
    input  wire [3:0]  avg_shift_cfg,
    input  wire [23:0] dump_i,
    input  wire [23:0] dump_q,
    input  wire [63:0] avg_rdata
);

    // Run the core clock from the proof's own steps
    reg clk = 1'b0;
    reg started = 1'b0;

    wire [118:0] inputs = {rst_n, avg_start, clear_loaded, avg_shift_cfg, dump_i, dump_q, avg_rdata};
    reg  [118:0] inputs_last;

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

    wire        done_a;
    wire        shift_a;
    wire        en_a;
    wire        we_a;
    wire [5:0]  addr_a;
    wire [63:0] wdata_a;

    avg_unit_r11 #(
        .LAGS (LAGS)
    ) u_a (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .avg_start     (avg_start),
        .avg_done      (done_a),
        .clear_loaded  (clear_loaded),
        .avg_shift_cfg (avg_shift_cfg),
        .dump_i        (dump_i),
        .dump_q        (dump_q),
        .dump_shift    (shift_a),
        .avg_en        (en_a),
        .avg_we        (we_a),
        .avg_addr      (addr_a),
        .avg_wdata     (wdata_a),
        .avg_rdata     (avg_rdata)
    );

    wire        done_b;
    wire        shift_b;
    wire        en_b;
    wire        we_b;
    wire [5:0]  addr_b;
    wire [63:0] wdata_b;

    avg_unit #(
        .LAGS (LAGS)
    ) u_b (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .avg_start     (avg_start),
        .avg_done      (done_b),
        .clear_loaded  (clear_loaded),
        .avg_shift_cfg (avg_shift_cfg),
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
    always @(*)
        assert ({done_a, shift_a, en_a, we_a, addr_a, wdata_a} == {done_b, shift_b, en_b, we_b, addr_b, wdata_b});

`ifndef WRONG_ENABLE
    // Help the induction: every register and gate latch matches
    always @(*) begin
        assert (u_a.active == u_b.active && u_a.toggle == u_b.toggle && u_a.entry == u_b.entry);
        assert (u_a.chain == u_b.chain && u_a.lag == u_b.lag && u_a.shift == u_b.shift);
        assert (u_a.loaded == u_b.loaded);
        assert (u_a.valid == u_b.valid && u_a.last_lag == u_b.last_lag && u_a.last_entry == u_b.last_entry);
        assert (u_a.addr_pipe[1] == u_b.addr_pipe[1] && u_a.addr_pipe[2] == u_b.addr_pipe[2]);
        assert (u_a.addr_pipe[3] == u_b.addr_pipe[3] && u_a.addr_pipe[4] == u_b.addr_pipe[4]);
        assert (u_a.addr_pipe[5] == u_b.addr_pipe[5]);
        assert (u_a.chain_pipe[1] == u_b.chain_pipe[1] && u_a.chain_pipe[2] == u_b.chain_pipe[2]);
        assert (u_a.chain_pipe[3] == u_b.chain_pipe[3] && u_a.chain_pipe[4] == u_b.chain_pipe[4]);
        assert (u_a.chain_pipe[5] == u_b.chain_pipe[5]);
        assert (u_a.diff_i == u_b.diff_i && u_a.diff_q == u_b.diff_q);
        assert (u_a.old_i == u_b.old_i && u_a.old_q == u_b.old_q);
        assert (u_a.step_i == u_b.step_i && u_a.step_q == u_b.step_q);
        assert (u_a.base_i == u_b.base_i && u_a.base_q == u_b.base_q);
        assert (u_a.u_gate.u_cell.open == u_b.u_gate.u_cell.open);
        assert (u_a.u_loaded_gate.u_cell.open == u_b.u_loaded_gate.u_cell.open);
    end
`endif

`ifdef WRONG_ENABLE
    // The loaded bits' gate also opened after the other lags' writes, for
    // the task that must fail
    wire loaded_enable_wrong = clear_loaded | u_b.valid[5];

    // Hold the data inputs at fixed values, so that only the control path
    // has to reach the failure
    always @(*)
        assume (dump_i == 24'd1 && dump_q == 24'd0 && avg_rdata == 64'd0 && avg_shift_cfg == 4'd1);
`endif

endmodule
