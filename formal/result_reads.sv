// Result unit reads the divider's quotient only in the cycle after its last step

module result_reads (
    (* gclk *)
    input  wire         step,
    input  wire         rst_n,
    input  wire [1:0]   phase,
    input  wire [15:0]  a_ref,
    input  wire [15:0]  a_min,
    input  wire [3:0]   loop_shift_cfg,
    input  wire         lk_valid,
    input  wire [3:0]   lk_chain,
    input  wire [17:0]  lk_x_i,
    input  wire [17:0]  lk_x_q,
    input  wire [17:0]  lk_e_i,
    input  wire [17:0]  lk_e_q,
    input  wire [17:0]  lk_l_i,
    input  wire [17:0]  lk_l_q,
    input  wire         div_start,
    input  wire [31:0]  div_num,
    input  wire [31:0]  div_den,
    input  wire [63:0]  rs_rdata,
    input  wire         q_ready
);

    // Run the core clock from the proof's own steps
    reg clk = 1'b0;
    reg started = 1'b0;

    wire [312:0] inputs = {rst_n, phase, a_ref, a_min, loop_shift_cfg, lk_valid, lk_chain, lk_x_i, lk_x_q,
                           lk_e_i, lk_e_q, lk_l_i, lk_l_q, div_start, div_num, div_den, rs_rdata, q_ready};
    reg  [312:0] inputs_last;

    always @(posedge step) begin
        clk <= !clk;
        started <= 1'b1;
        inputs_last <= inputs;
    end

    // Start in reset, change inputs only as the clock rises, and keep the
    // result phase while a chain is in the unit, because a pass that has
    // started completes
    always @(*) begin
        if (!started)
            assume (!rst_n);
        if (started && !clk)
            assume (inputs == inputs_last);
        if (u_result.token != 0 || u_result.handoff)
            assume (phase == 2'd3);
    end

    result_unit u_result (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .phase          (phase),
        .a_ref          (a_ref),
        .a_min          (a_min),
        .loop_shift_cfg (loop_shift_cfg),
        .lk_valid       (lk_valid),
        .lk_ready       (),
        // Mark chain 15 as the last, as in every pass that no table write ends
        .lk_last        (lk_chain == 4'd15),
        .lk_chain       (lk_chain),
        .lk_x_i         (lk_x_i),
        .lk_x_q         (lk_x_q),
        .lk_e_i         (lk_e_i),
        .lk_e_q         (lk_e_q),
        .lk_l_i         (lk_l_i),
        .lk_l_q         (lk_l_q),
        .div_start      (div_start),
        .div_num        (div_num),
        .div_den        (div_den),
        .div_done       (),
        .div_q          (),
        .delta_all      (),
        .rs_en          (),
        .rs_we          (),
        .rs_addr        (),
        .rs_wdata       (),
        .rs_rdata       (rs_rdata),
        .rs_busy        (),
        .rs_wait        (),
        .q_valid        (),
        .q_ready        (q_ready),
        .q_chain        (),
        .q_word         (),
        .q_data         (),
        .weak_event     (),
        .result_done    ()
    );

    // The gain rotation and the discriminator take the quotient while done is high
    always @(*)
        if (u_result.token[22] || u_result.token[30])
            assert (u_result.quotient_done);
`ifdef WRONG_CYCLE
    always @(*)
        if (u_result.token[21])
            assert (u_result.quotient_done);
`endif

endmodule
