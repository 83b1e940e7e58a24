// Sequence sets and their two macros against release 1.0

module gating_seq_store (
    (* gclk *)
    input  wire        step,
    input  wire        rst_n,
    input  wire        enable,
    input  wire        swap_req,
    input  wire        inj_last_chip,
    input  wire        inj_seg_end,
    input  wire        ref_seg_end,
    input  wire        seg_start,
    input  wire        inj_en,
    input  wire [7:0]  inj_addr,
    input  wire        lag_en,
    input  wire [7:0]  lag_addr,
    input  wire        lag_set,
    input  wire        seq_en,
    input  wire        seq_we,
    input  wire [7:0]  seq_addr,
    input  wire [31:0] seq_wdata
);

    // Run the clock from the proof's own steps
    reg clk = 1'b0;
    reg started = 1'b0;

    wire [66:0] inputs = {rst_n, enable, swap_req, inj_last_chip, inj_seg_end, ref_seg_end,
                          seg_start, inj_en, inj_addr, lag_en, lag_addr, lag_set, seq_en,
                          seq_we, seq_addr, seq_wdata};
    reg  [66:0] inputs_last;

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

    wire [4:0]  flags_old;
    wire [31:0] inj_rdata_old;
    wire [31:0] lag_rdata_old;
    wire [31:0] seq_rdata_old;

    seq_store_r10 u_old (
        .clk           (clk),
        .rst_n         (rst_n),
        .enable        (enable),
        .swap_req      (swap_req),
        .swap_pending  (flags_old[0]),
        .inj_set       (flags_old[1]),
        .cor_set       (flags_old[2]),
        .swap_now      (flags_old[3]),
        .inj_last_chip (inj_last_chip),
        .inj_seg_end   (inj_seg_end),
        .ref_seg_end   (ref_seg_end),
        .seg_start     (seg_start),
        .inj_en        (inj_en),
        .inj_addr      (inj_addr),
        .inj_rdata     (inj_rdata_old),
        .lag_en        (lag_en),
        .lag_addr      (lag_addr),
        .lag_set       (lag_set),
        .lag_yield     (flags_old[4]),
        .lag_rdata     (lag_rdata_old),
        .seq_en        (seq_en),
        .seq_we        (seq_we),
        .seq_addr      (seq_addr),
        .seq_wdata     (seq_wdata),
        .seq_rdata     (seq_rdata_old)
    );

    wire [4:0]  flags_new;
    wire [31:0] inj_rdata_new;
    wire [31:0] lag_rdata_new;
    wire [31:0] seq_rdata_new;

    seq_store u_new (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .enable        (enable),
        .swap_req      (swap_req),
        .swap_pending  (flags_new[0]),
        .inj_set       (flags_new[1]),
        .cor_set       (flags_new[2]),
        .swap_now      (flags_new[3]),
        .inj_last_chip (inj_last_chip),
        .inj_seg_end   (inj_seg_end),
        .ref_seg_end   (ref_seg_end),
        .seg_start     (seg_start),
        .inj_en        (inj_en),
        .inj_addr      (inj_addr),
        .inj_rdata     (inj_rdata_new),
        .lag_en        (lag_en),
        .lag_addr      (lag_addr),
        .lag_set       (lag_set),
        .lag_yield     (flags_new[4]),
        .lag_rdata     (lag_rdata_new),
        .seq_en        (seq_en),
        .seq_we        (seq_we),
        .seq_addr      (seq_addr),
        .seq_wdata     (seq_wdata),
        .seq_rdata     (seq_rdata_new)
    );

    // Power up both pairs of macros alike
    always @(*)
        if (!started) begin
            assume (u_old.u_seq_a.u_macro.memory == u_new.u_seq_a.u_macro.memory);
            assume (u_old.u_seq_a.u_macro.A_DOUT == u_new.u_seq_a.u_macro.A_DOUT);
            assume (u_old.u_seq_b.u_macro.memory == u_new.u_seq_b.u_macro.memory);
            assume (u_old.u_seq_b.u_macro.A_DOUT == u_new.u_seq_b.u_macro.A_DOUT);
        end

    // Track the first read of each macro through to its rdata
    // Before it, the read data of both revisions comes from power-up values,
    // unknown in simulation.
    wire read_a = u_old.a_en & !u_old.a_we;
    wire read_b = u_old.b_en & !u_old.b_we;

    reg seen_a = 1'b0;
    reg seen_b = 1'b0;
    reg primed_a = 1'b0;
    reg primed_b = 1'b0;
    reg last_a;
    reg last_b;

    always @(posedge clk) begin
        if (read_a)
            seen_a <= 1'b1;
        if (read_b)
            seen_b <= 1'b1;
        primed_a <= seen_a;
        primed_b <= seen_b;
        last_a <= read_a;
        last_b <= read_b;
    end

    wire inj_defined = u_old.inj_from[1] ? primed_b : primed_a;
    wire lag_defined = u_old.lag_from[1] ? primed_b : primed_a;
    wire seq_defined = u_old.reg_from[1] ? primed_b : primed_a;

    // Every output in every step, the read data once defined
    always @(*) begin
        assert (flags_new == flags_old);
        if (inj_defined)
            assert (inj_rdata_new == inj_rdata_old);
        if (lag_defined)
            assert (lag_rdata_new == lag_rdata_old);
        if (seq_defined)
            assert (seq_rdata_new == seq_rdata_old);
    end

    // Help the induction: the swap state, steering and macros match, and
    // each wrapper keeps the relations of its own proof
    // The negative task leaves these out, so that it fails on an output.
`ifndef WRONG_ENABLE
    always @(*) begin
        assert (u_new.run == u_old.run && u_new.target == u_old.target);
        assert (u_new.committed == u_old.committed && u_new.cor_moved == u_old.cor_moved);
        assert (u_new.inj_from == u_old.inj_from && u_new.lag_from == u_old.lag_from);
        assert (u_new.reg_from == u_old.reg_from);
        assert (u_old.u_seq_a.u_macro.memory == u_new.u_seq_a.u_macro.memory);
        assert (u_old.u_seq_a.u_macro.A_DOUT == u_new.u_seq_a.u_macro.A_DOUT);
        assert (u_old.u_seq_b.u_macro.memory == u_new.u_seq_b.u_macro.memory);
        assert (u_old.u_seq_b.u_macro.A_DOUT == u_new.u_seq_b.u_macro.A_DOUT);
        if (!started)
            assert (!clk && !seen_a && !seen_b && !primed_a && !primed_b);
        if (started)
            assert (u_new.u_seq_a.read_done == last_a && u_new.u_seq_b.read_done == last_b);
        if (seen_a && !primed_a)
            assert (u_new.u_seq_a.read_done);
        if (seen_b && !primed_b)
            assert (u_new.u_seq_b.read_done);
        if (primed_a && !u_new.u_seq_a.read_done)
            assert (u_old.u_seq_a.rdata == u_old.u_seq_a.dout);
        if (primed_b && !u_new.u_seq_b.read_done)
            assert (u_old.u_seq_b.rdata == u_old.u_seq_b.dout);
        if (primed_a)
            assert (u_new.u_seq_a.rdata == u_old.u_seq_a.rdata);
        if (primed_b)
            assert (u_new.u_seq_b.rdata == u_old.u_seq_b.rdata);
    end
`else
    // Drop the read data load when a write to set A follows a read
    (* keep *)
    wire wrong_enable = u_new.u_seq_a.read_done & !u_new.a_we;
`endif

endmodule
