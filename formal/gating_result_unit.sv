// Result unit of release 1.0 against the gated one

// The task that must fail runs with the data and settings at zero, which
// keeps its long trace cheap
`ifdef WRONG_ENABLE
`define DATA(value) ('0)
`else
`define DATA(value) (value)
`endif

module gating_result_unit (
    (* gclk *)
    input  wire           step,
    input  wire           rst_n,
    input  wire [1:0]     phase,
    input  wire [15:0]    a_ref,
    input  wire [15:0]    a_min,
    input  wire [3:0]     loop_shift_cfg,
    input  wire           lk_valid,
    input  wire [3:0]     lk_chain,
    input  wire [17:0]    lk_x_i,
    input  wire [17:0]    lk_x_q,
    input  wire [17:0]    lk_e_i,
    input  wire [17:0]    lk_e_q,
    input  wire [17:0]    lk_l_i,
    input  wire [17:0]    lk_l_q,
    input  wire           div_start,
    input  wire [31:0]    div_num,
    input  wire [31:0]    div_den,
    input  wire [63:0]    rs_rdata,
    input  wire           q_ready
);

    // Run the core clock from the proof's own steps
    reg clk = 1'b0;
    reg started = 1'b0;

    wire [281:0] inputs = {rst_n, phase, a_ref, a_min, loop_shift_cfg, lk_valid, lk_chain, lk_x_i, lk_x_q,
                           lk_e_i, lk_e_q, lk_l_i, lk_l_q, div_start, div_num, div_den, rs_rdata, q_ready};
    reg  [281:0] inputs_last;

    always @(posedge step) begin
        clk <= !clk;
        started <= 1'b1;
        inputs_last <= inputs;
    end

    // Start in reset, and change inputs only as the clock rises, as flops do
    // Keep the reset released once started: the current unit clears its
    // pending delays on a reset, which the release's left as they were.
    always @(*) begin
        if (!started)
            assume (!rst_n);
        if (started && !clk)
            assume (inputs == inputs_last);
        if (started)
            assume (rst_n);
    end

    wire [388:0] out_a;
    wire [388:0] out_b;

    result_unit_r10 u_a (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .phase          (phase),
        .a_ref          (`DATA(a_ref)),
        .a_min          (`DATA(a_min)),
        .loop_shift_cfg (`DATA(loop_shift_cfg)),
        .lk_valid       (lk_valid),
        .lk_ready       (out_a[0]),
        .lk_chain       (lk_chain),
        .lk_x_i         (`DATA(lk_x_i)),
        .lk_x_q         (`DATA(lk_x_q)),
        .lk_e_i         (`DATA(lk_e_i)),
        .lk_e_q         (`DATA(lk_e_q)),
        .lk_l_i         (`DATA(lk_l_i)),
        .lk_l_q         (`DATA(lk_l_q)),
        .div_start      (div_start),
        .div_num        (`DATA(div_num)),
        .div_den        (`DATA(div_den)),
        .div_done       (out_a[1]),
        .div_q          (out_a[17:2]),
        .delta_all      (out_a[273:18]),
        .rs_en          (out_a[274]),
        .rs_we          (out_a[275]),
        .rs_addr        (out_a[281:276]),
        .rs_wdata       (out_a[345:282]),
        .rs_rdata       (`DATA(rs_rdata)),
        .rs_busy        (out_a[346]),
        .rs_wait        (out_a[347]),
        .q_valid        (out_a[348]),
        .q_ready        (q_ready),
        .q_chain        (out_a[352:349]),
        .q_word         (out_a[354:353]),
        .q_data         (out_a[386:355]),
        .weak_event     (out_a[387]),
        .result_done    (out_a[388])
    );

    result_unit u_b (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .phase          (phase),
        .a_ref          (`DATA(a_ref)),
        .a_min          (`DATA(a_min)),
        .loop_shift_cfg (`DATA(loop_shift_cfg)),
        .lk_valid       (lk_valid),
        .lk_ready       (out_b[0]),
        // Mark chain 15 as the last, as in every pass that no table write ends
        .lk_last        (lk_chain == 4'd15),
        .lk_chain       (lk_chain),
        .lk_x_i         (`DATA(lk_x_i)),
        .lk_x_q         (`DATA(lk_x_q)),
        .lk_e_i         (`DATA(lk_e_i)),
        .lk_e_q         (`DATA(lk_e_q)),
        .lk_l_i         (`DATA(lk_l_i)),
        .lk_l_q         (`DATA(lk_l_q)),
        .div_start      (div_start),
        .div_num        (`DATA(div_num)),
        .div_den        (`DATA(div_den)),
        .div_done       (out_b[1]),
        .div_q          (out_b[17:2]),
        .delta_all      (out_b[273:18]),
        .rs_en          (out_b[274]),
        .rs_we          (out_b[275]),
        .rs_addr        (out_b[281:276]),
        .rs_wdata       (out_b[345:282]),
        .rs_rdata       (`DATA(rs_rdata)),
        .rs_busy        (out_b[346]),
        .rs_wait        (out_b[347]),
        .q_valid        (out_b[348]),
        .q_ready        (q_ready),
        .q_chain        (out_b[352:349]),
        .q_word         (out_b[354:353]),
        .q_data         (out_b[386:355]),
        .weak_event     (out_b[387]),
        .result_done    (out_b[388])
    );

`ifndef WRONG_ENABLE
    // Every output, in every step
    always @(*)
        assert (out_a == out_b);
`else
    // The access address only, which keeps the datapath out of the long trace
    always @(*)
        assert (out_a[281:276] == out_b[281:276]);
`endif

`ifndef WRONG_ENABLE
    // Help the induction: every register matches
    always @(*) begin
        assert (u_a.ab_diff == u_b.ab_diff && u_a.ab_sum == u_b.ab_sum && u_a.chain == u_b.chain);
        assert (u_a.chain_late == u_b.chain_late && u_a.chain_weak == u_b.chain_weak);
        assert (u_a.correction == u_b.correction);
        assert (u_a.delta_new == u_b.delta_new && u_a.delta_old == u_b.delta_old && u_a.disc == u_b.disc);
        assert (u_a.e_ge_l == u_b.e_ge_l && u_a.e_i == u_b.e_i && u_a.e_q == u_b.e_q);
        assert (u_a.flag_overflow == u_b.flag_overflow && u_a.flag_zero == u_b.flag_zero);
        assert (u_a.gain_valid == u_b.gain_valid);
        assert (u_a.l_i == u_b.l_i && u_a.l_q == u_b.l_q && u_a.mag_e == u_b.mag_e);
        assert (u_a.mag_e_sat == u_b.mag_e_sat && u_a.mag_l_sat == u_b.mag_l_sat);
        assert (u_a.mag_x_sat == u_b.mag_x_sat);
        assert (u_a.neg_phi == u_b.neg_phi && u_a.neutral == u_b.neutral && u_a.pending == u_b.pending);
        assert (u_a.phi == u_b.phi && u_a.read_wait1 == u_b.read_wait1 && u_a.read_wait2 == u_b.read_wait2);
        assert (u_a.readback == u_b.readback && u_a.slot_wait == u_b.slot_wait);
        assert (u_a.step_full == u_b.step_full);
        assert (u_a.taps_late == u_b.taps_late && u_a.token == u_b.token);
        assert (u_a.valid_before == u_b.valid_before);
        assert (u_a.x_below_min == u_b.x_below_min);
        assert (u_a.u_cordic.x_pipe == u_b.u_cordic.x_pipe && u_a.u_cordic.y_pipe == u_b.u_cordic.y_pipe);
        assert (u_a.u_cordic.z_pipe == u_b.u_cordic.z_pipe);
        assert (u_a.u_cordic.rotate_pipe == u_b.u_cordic.rotate_pipe);
        assert (u_a.u_divider.busy == u_b.u_divider.busy && u_a.u_divider.count == u_b.u_divider.count);
        assert (u_a.u_divider.divisor == u_b.u_divider.divisor);
        assert (u_a.u_divider.done == u_b.u_divider.done && u_a.u_divider.overflow == u_b.u_divider.overflow);
        assert (u_a.u_divider.overflow_run == u_b.u_divider.overflow_run);
        assert (u_a.u_divider.partial == u_b.u_divider.partial);
        assert (u_a.u_divider.quotient == u_b.u_divider.quotient);
        assert (u_a.u_divider.remainder == u_b.u_divider.remainder);
        assert (u_a.u_divider.zero == u_b.u_divider.zero && u_a.u_divider.zero_run == u_b.u_divider.zero_run);
        assert (u_a.u_taps.ab_offset == u_b.u_taps.ab_offset && u_a.u_taps.h0 == u_b.u_taps.h0);
        assert (u_a.u_taps.h1 == u_b.u_taps.h1);
        assert (u_a.u_taps.h1_d4 == u_b.u_taps.h1_d4 && u_a.u_taps.h2 == u_b.u_taps.h2);
        assert (u_a.u_taps.h2_d4 == u_b.u_taps.h2_d4);
        assert (u_a.u_taps.h3 == u_b.u_taps.h3 && u_a.u_taps.m0 == u_b.u_taps.m0);
        assert (u_a.u_taps.m3 == u_b.u_taps.m3);
        assert (u_a.u_taps.pab == u_b.u_taps.pab && u_a.u_taps.pab_d3 == u_b.u_taps.pab_d3);
        assert (u_a.u_taps.puc == u_b.u_taps.puc);
        assert (u_a.u_taps.puc_d3 == u_b.u_taps.puc_d3 && u_a.u_taps.square_high == u_b.u_taps.square_high);
        assert (u_a.u_taps.square_low == u_b.u_taps.square_low);
        assert (u_a.u_taps.u_d1 == u_b.u_taps.u_d1 && u_a.u_taps.u_d2 == u_b.u_taps.u_d2);
        assert (u_a.u_taps.up_high == u_b.u_taps.up_high);
        assert (u_a.u_taps.up_low == u_b.u_taps.up_low && u_a.u_taps.uq_high == u_b.u_taps.uq_high);
        assert (u_a.u_taps.uq_low == u_b.u_taps.uq_low);
        assert (u_a.u_gate.u_cell.open == u_b.u_gate.u_cell.open);
        assert (u_a.u_div_gate.u_cell.open == u_b.u_div_gate.u_cell.open);
    end
`endif

`ifdef WRONG_ENABLE
    // An enable that misses the writes of words 1 to 3, for the task that
    // must fail
    wire access_enable_wrong = u_b.advance & u_b.load_first;
`endif

endmodule

`undef DATA
