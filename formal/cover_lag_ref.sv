// Reference words of release 1.1 against the ones with an unconditional step

module cover_lag_ref #(
    parameter LAGS = 3
) (
    (* gclk *)
    input  wire        step,
    input  wire        rst_n,
    input  wire        enable,
    input  wire [7:0]  loop_delay,
    input  wire        cor_set,
    input  wire        lag_yield,
    input  wire [31:0] lag_rdata
);

    // Run the clock from the proof's own steps
    reg clk = 1'b0;
    reg started = 1'b0;

    wire [43:0] inputs = {rst_n, enable, loop_delay, cor_set, lag_yield, lag_rdata};
    reg  [43:0] inputs_last;

    always @(posedge step) begin
        clk <= !clk;
        started <= 1'b1;
        inputs_last <= inputs;
    end

    // Start in reset, and change inputs only as the clock rises
    always @(*) begin
        if (!started)
            assume (!rst_n);
        if (started && !clk)
            assume (inputs == inputs_last);
    end

    localparam WIDTH = 8 + 32 * LAGS + 9;

    wire [WIDTH-1:0] out_old;
    wire [WIDTH-1:0] out_new;

    lag_ref_r11 #(
        .LAGS (LAGS)
    ) u_old (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .enable       (enable),
        .loop_delay   (loop_delay),
        .cor_set      (cor_set),
        .lag_en       (out_old[0]),
        .lag_addr     (out_old[8:1]),
        .lag_set      (out_old[9]),
        .lag_yield    (lag_yield),
        .lag_rdata    (lag_rdata),
        .ref_seg_end  (out_old[10]),
        .seg_start    (out_old[11]),
        .seg_dump     (out_old[12]),
        .seg_first    (out_old[13]),
        .seg_straddle (out_old[14]),
        .acc_run      (out_old[15]),
        .ref_word     (out_old[WIDTH-1:16])
    );

    lag_ref #(
        .LAGS (LAGS)
    ) u_new (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .enable       (enable),
        .loop_delay   (loop_delay),
        .cor_set      (cor_set),
        .lag_en       (out_new[0]),
        .lag_addr     (out_new[8:1]),
        .lag_set      (out_new[9]),
        .lag_yield    (lag_yield),
        .lag_rdata    (lag_rdata),
        .ref_seg_end  (out_new[10]),
        .seg_start    (out_new[11]),
        .seg_dump     (out_new[12]),
        .seg_first    (out_new[13]),
        .seg_straddle (out_new[14]),
        .acc_run      (out_new[15]),
        .ref_word     (out_new[WIDTH-1:16])
    );

    // Power up the registers without reset alike
    always @(*)
        if (!started)
            assume (u_new.lag_addr == u_old.lag_addr && u_new.fetched == u_old.fetched);

    // Every output, in every step
    always @(*)
        assert (out_new == out_old);

    // Help the induction: every register and gate latch matches
    // The negative task leaves these out, so that it fails on an output.
`ifndef WRONG_ENABLE
    always @(*) begin
        assert (u_new.run == u_old.run && u_new.count == u_old.count);
        assert (u_new.lag_en == u_old.lag_en && u_new.lag_set == u_old.lag_set);
        assert (u_new.lag_addr == u_old.lag_addr && u_new.fetched == u_old.fetched);
        assert (u_new.granted == u_old.granted && u_new.returned == u_old.returned);
        assert (u_new.early == u_old.early && u_new.prompt == u_old.prompt && u_new.late == u_old.late);
        assert (u_new.started == u_old.started && u_new.dumped == u_old.dumped);
        assert (u_new.set_seen == u_old.set_seen && u_new.set_changed == u_old.set_changed);
        assert (u_new.straddle_next == u_old.straddle_next);
        assert (u_new.u_fetch_gate.u_cell.open == u_old.u_fetch_gate.u_cell.open);
        assert (u_new.u_word_gate.u_cell.open == u_old.u_word_gate.u_cell.open);
    end
`else
    // Open the word gate also while the reference is stopped
    (* keep *)
    wire wrong_enable = u_new.count[1:0] == 2'd3;
`endif

endmodule
