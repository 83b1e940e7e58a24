// Register bank of release 1.1 against the one with unconditional loads

module cover_reg_bank #(
    parameter LAGS = 3
) (
    (* gclk *)
    input  wire        step,
    input  wire        rst_n,
    input  wire        core_req,
    input  wire        req_we,
    input  wire [11:0] req_addr,
    input  wire [31:0] req_wdata,
    input  wire        swap_pending,
    input  wire        inj_set,
    input  wire        cor_set,
    input  wire [1:0]  phase,
    input  wire        dropped_event,
    input  wire        weak_event,
    input  wire [31:0] seq_rdata,
    input  wire        tab_taken,
    input  wire [31:0] tab0_rdata,
    input  wire [31:0] tab1_rdata,
    input  wire [31:0] tab2_rdata,
    input  wire        avg_taken,
    input  wire [63:0] avg_rdata,
    input  wire        res_taken,
    input  wire [63:0] rs_rdata
);

    // Run the core clock from the proof's own steps
    reg clk = 1'b0;
    reg started = 1'b0;

    wire [312:0] inputs = {rst_n, core_req, req_we, req_addr, req_wdata, swap_pending, inj_set, cor_set,
                           phase, dropped_event, weak_event, seq_rdata, tab_taken, tab0_rdata, tab1_rdata,
                           tab2_rdata, avg_taken, avg_rdata, res_taken, rs_rdata};
    reg  [312:0] inputs_last;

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

    wire [185:0] out_a;
    wire [185:0] out_b;

    reg_bank_r11 #(
        .LAGS (LAGS)
    ) u_a (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .core_req       (core_req),
        .req_we         (req_we),
        .req_addr       (req_addr),
        .req_wdata      (req_wdata),
        .core_ack       (out_a[0]),
        .core_rdata     (out_a[32:1]),
        .enable         (out_a[33]),
        .hold           (out_a[34]),
        .sweeps_cfg     (out_a[36:35]),
        .avg_shift_cfg  (out_a[40:37]),
        .loop_shift_cfg (out_a[44:41]),
        .loop_delay     (out_a[52:45]),
        .a_ref          (out_a[68:53]),
        .a_min          (out_a[84:69]),
        .swap_req       (out_a[85]),
        .swap_pending   (swap_pending),
        .inj_set        (inj_set),
        .cor_set        (cor_set),
        .phase          (phase),
        .dropped_event  (dropped_event),
        .weak_event     (weak_event),
        .seq_en         (out_a[86]),
        .seq_we         (out_a[87]),
        .seq_addr       (out_a[95:88]),
        .seq_wdata      (out_a[127:96]),
        .seq_rdata      (seq_rdata),
        .rt_en          (out_a[128]),
        .rt_we          (out_a[129]),
        .rt_sel         (out_a[131:130]),
        .rt_addr        (out_a[139:132]),
        .rt_wdata       (out_a[171:140]),
        .tab_taken      (tab_taken),
        .tab0_rdata     (tab0_rdata),
        .tab1_rdata     (tab1_rdata),
        .tab2_rdata     (tab2_rdata),
        .ra_en          (out_a[172]),
        .ra_addr        (out_a[178:173]),
        .avg_taken      (avg_taken),
        .avg_rdata      (avg_rdata),
        .rr_en          (out_a[179]),
        .rr_addr        (out_a[185:180]),
        .res_taken      (res_taken),
        .rs_rdata       (rs_rdata)
    );

    reg_bank #(
        .LAGS (LAGS)
    ) u_b (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .core_req       (core_req),
        .req_we         (req_we),
        .req_addr       (req_addr),
        .req_wdata      (req_wdata),
        .core_ack       (out_b[0]),
        .core_rdata     (out_b[32:1]),
        .enable         (out_b[33]),
        .hold           (out_b[34]),
        .sweeps_cfg     (out_b[36:35]),
        .avg_shift_cfg  (out_b[40:37]),
        .loop_shift_cfg (out_b[44:41]),
        .loop_delay     (out_b[52:45]),
        .a_ref          (out_b[68:53]),
        .a_min          (out_b[84:69]),
        .swap_req       (out_b[85]),
        .swap_pending   (swap_pending),
        .inj_set        (inj_set),
        .cor_set        (cor_set),
        .phase          (phase),
        .dropped_event  (dropped_event),
        .weak_event     (weak_event),
        .seq_en         (out_b[86]),
        .seq_we         (out_b[87]),
        .seq_addr       (out_b[95:88]),
        .seq_wdata      (out_b[127:96]),
        .seq_rdata      (seq_rdata),
        .rt_en          (out_b[128]),
        .rt_we          (out_b[129]),
        .rt_sel         (out_b[131:130]),
        .rt_addr        (out_b[139:132]),
        .rt_wdata       (out_b[171:140]),
        .tab_taken      (tab_taken),
        .tab0_rdata     (tab0_rdata),
        .tab1_rdata     (tab1_rdata),
        .tab2_rdata     (tab2_rdata),
        .ra_en          (out_b[172]),
        .ra_addr        (out_b[178:173]),
        .avg_taken      (avg_taken),
        .avg_rdata      (avg_rdata),
        .rr_en          (out_b[179]),
        .rr_addr        (out_b[185:180]),
        .res_taken      (res_taken),
        .rs_rdata       (rs_rdata)
    );

    // Every output, in every step
    always @(*)
        assert (out_a == out_b);

`ifndef WRONG_ENABLE
    // Help the induction: every register and gate latch matches
    always @(*) begin
        assert (u_a.state == u_b.state && u_a.kind == u_b.kind && u_a.mem_en == u_b.mem_en);
        assert (u_a.mem_we == u_b.mem_we && u_a.mem_high == u_b.mem_high);
        assert (u_a.mem_addr == u_b.mem_addr && u_a.mem_wdata == u_b.mem_wdata);
        assert (u_a.dropped_count == u_b.dropped_count && u_a.weak_count == u_b.weak_count);
        assert (u_a.u_cg_access.u_cell.open == u_b.u_cg_access.u_cell.open);
        assert (u_a.u_cg_rdata.u_cell.open == u_b.u_cg_rdata.u_cell.open);
        assert (u_a.u_cg_ctrl.u_cell.open == u_b.u_cg_ctrl.u_cell.open);
        assert (u_a.u_cg_aref.u_cell.open == u_b.u_cg_aref.u_cell.open);
        assert (u_a.u_cg_amin.u_cell.open == u_b.u_cg_amin.u_cell.open);
        assert (u_a.u_cg_count.u_cell.open == u_b.u_cg_count.u_cell.open);
    end
`endif

`ifdef WRONG_ENABLE
    // The read data gate left open in the second read wait, for the task
    // that must fail
    wire rdata_enable_wrong = u_b.load_reg | (u_b.state == 3'd3);
`endif

endmodule
