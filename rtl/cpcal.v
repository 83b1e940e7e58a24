// Coupler-path calibration estimator

module cpcal #(
    parameter LAGS = 2
) (
    input  wire         clk_core,
    input  wire         rst_core_n,
    input  wire         clk_reg,
    input  wire         rst_reg_n,

    input  wire [263:0] beam_in,
    output wire [263:0] beam_out,

    input  wire [11:0]  sum_i,
    input  wire [11:0]  sum_q,
    output wire [31:0]  chip_data,

    output wire         corr_valid,
    output wire [3:0]   corr_chain,
    output wire [1:0]   corr_word,
    output wire [31:0]  corr_data,
    input  wire         corr_ready,

    input  wire         reg_req,
    input  wire         reg_we,
    input  wire [11:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire [31:0]  reg_rdata,

    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [8:0]   scan_in,
    output wire [8:0]   scan_out
);

    // Scan chains are stitched after synthesis
    assign scan_out = 9'd0;

    wire scan_in_unused = ^scan_in;

    // Reset synchronisers
    wire rst_n;
    wire rst_reg_sync_n;
    wire rst_core_reg_n;

    reset_sync u_rst_core (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (rst_n)
    );

    reset_sync u_rst_reg (
        .clk       (clk_reg),
        .rst_in_n  (rst_reg_n),
        .test_mode (test_mode),
        .rst_out_n (rst_reg_sync_n)
    );

    reset_sync u_rst_core_reg (
        .clk       (clk_reg),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (rst_core_reg_n)
    );

    // Configuration and status
    wire         enable;
    wire         hold;
    wire [1:0]   sweeps_cfg;
    wire [3:0]   avg_shift_cfg;
    wire [3:0]   loop_shift_cfg;
    wire [7:0]   loop_delay;
    wire [15:0]  a_ref;
    wire [15:0]  a_min;
    wire         swap_req;
    wire         swap_pending;
    wire         inj_set;
    wire         cor_set;
    wire         swap_now;

    // Beam bus
    beam_pipe u_beam (
        .clk      (clk_core),
        .rst_n    (rst_n),
        .beam_in  (beam_in),
        .beam_out (beam_out)
    );

    // Coupled sum
    wire [47:0] group_i;
    wire [47:0] group_q;

    sample_in u_sample (
        .clk     (clk_core),
        .sum_i   (sum_i),
        .sum_q   (sum_q),
        .group_i (group_i),
        .group_q (group_q)
    );

    // Injector
    wire        inj_en;
    wire [7:0]  inj_addr;
    wire [31:0] inj_rdata;
    wire        inj_last_chip;
    wire        inj_seg_end;

    injector u_inj (
        .clk           (clk_core),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .enable        (enable),
        .inj_en        (inj_en),
        .inj_addr      (inj_addr),
        .inj_rdata     (inj_rdata),
        .inj_last_chip (inj_last_chip),
        .inj_seg_end   (inj_seg_end),
        .chip_data     (chip_data)
    );

    // References
    wire                lag_en;
    wire [7:0]          lag_addr;
    wire                lag_set;
    wire                lag_yield;
    wire [31:0]         lag_rdata;
    wire                ref_seg_end;
    wire                seg_start;
    wire                seg_dump;
    wire                seg_first;
    wire                seg_straddle;
    wire                acc_run;
    wire [32*LAGS-1:0]  ref_word;

    lag_ref #(
        .LAGS (LAGS)
    ) u_lag (
        .clk          (clk_core),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .enable       (enable),
        .loop_delay   (loop_delay),
        .cor_set      (cor_set),
        .lag_en       (lag_en),
        .lag_addr     (lag_addr),
        .lag_set      (lag_set),
        .lag_yield    (lag_yield),
        .lag_rdata    (lag_rdata),
        .ref_seg_end  (ref_seg_end),
        .seg_start    (seg_start),
        .seg_dump     (seg_dump),
        .seg_first    (seg_first),
        .seg_straddle (seg_straddle),
        .acc_run      (acc_run),
        .ref_word     (ref_word)
    );

    // Sequence sets
    wire        seq_en;
    wire        seq_we;
    wire [7:0]  seq_addr;
    wire [31:0] seq_wdata;
    wire [31:0] seq_rdata;

    seq_store u_seq (
        .clk           (clk_core),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .enable        (enable),
        .swap_req      (swap_req),
        .swap_pending  (swap_pending),
        .inj_set       (inj_set),
        .cor_set       (cor_set),
        .swap_now      (swap_now),
        .inj_last_chip (inj_last_chip),
        .inj_seg_end   (inj_seg_end),
        .ref_seg_end   (ref_seg_end),
        .seg_start     (seg_start),
        .inj_en        (inj_en),
        .inj_addr      (inj_addr),
        .inj_rdata     (inj_rdata),
        .lag_en        (lag_en),
        .lag_addr      (lag_addr),
        .lag_set       (lag_set),
        .lag_yield     (lag_yield),
        .lag_rdata     (lag_rdata),
        .seq_en        (seq_en),
        .seq_we        (seq_we),
        .seq_addr      (seq_addr),
        .seq_wdata     (seq_wdata),
        .seq_rdata     (seq_rdata)
    );

    // Correlators
    wire        dump_shift;
    wire        dump_event;
    wire        dump_first;
    wire        dump_straddle;
    wire [23:0] dump_i;
    wire [23:0] dump_q;

    corr_bank #(
        .LAGS (LAGS)
    ) u_bank (
        .clk           (clk_core),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .group_i       (group_i),
        .group_q       (group_q),
        .ref_word      (ref_word),
        .acc_run       (acc_run),
        .seg_start     (seg_start),
        .seg_dump      (seg_dump),
        .seg_first     (seg_first),
        .seg_straddle  (seg_straddle),
        .dump_shift    (dump_shift),
        .dump_event    (dump_event),
        .dump_first    (dump_first),
        .dump_straddle (dump_straddle),
        .dump_i        (dump_i),
        .dump_q        (dump_q)
    );

    // Engine control
    wire       avg_start;
    wire       avg_done;
    wire       solve_start;
    wire       solve_done;
    wire       result_done;
    wire       sv_avg_busy;
    wire       sv_tab_free;
    wire       sv_tab_done;
    wire       leak_stop;
    wire       rt_en;
    wire       rt_we;
    wire       rs_busy;
    wire       rs_wait;
    wire [1:0] phase;
    wire       clear_loaded;
    wire       dropped_event;
    wire       grant_avg;
    wire       grant_tab;
    wire       grant_res;

    engine_ctrl u_ctrl (
        .clk           (clk_core),
        .rst_n         (rst_n),
        .dump_event    (dump_event),
        .dump_first    (dump_first),
        .dump_straddle (dump_straddle),
        .swap_now      (swap_now),
        .enable        (enable),
        .hold          (hold),
        .avg_start     (avg_start),
        .avg_done      (avg_done),
        .solve_start   (solve_start),
        .solve_done    (solve_done),
        .result_done   (result_done),
        .sv_avg_busy   (sv_avg_busy),
        .sv_tab_free   (sv_tab_free),
        .sv_tab_done   (sv_tab_done),
        .tab_req       (rt_en),
        .tab_req_we    (rt_we),
        .rs_busy       (rs_busy),
        .rs_wait       (rs_wait),
        .phase         (phase),
        .clear_loaded  (clear_loaded),
        .dropped_event (dropped_event),
        .leak_stop     (leak_stop),
        .grant_avg     (grant_avg),
        .grant_tab     (grant_tab),
        .grant_res     (grant_res)
    );

    // Average unit
    wire        avg_en;
    wire        avg_we;
    wire [5:0]  avg_addr;
    wire [63:0] avg_wdata;
    wire [63:0] avg_rdata;

    avg_unit #(
        .LAGS (LAGS)
    ) u_avgu (
        .clk           (clk_core),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .avg_start     (avg_start),
        .avg_done      (avg_done),
        .clear_loaded  (clear_loaded),
        .avg_shift_cfg (avg_shift_cfg),
        .dump_i        (dump_i),
        .dump_q        (dump_q),
        .dump_shift    (dump_shift),
        .avg_en        (avg_en),
        .avg_we        (avg_we),
        .avg_addr      (avg_addr),
        .avg_wdata     (avg_wdata),
        .avg_rdata     (avg_rdata)
    );

    // Solver
    wire         sv_en;
    wire         sv_we;
    wire [5:0]   sv_addr;
    wire [63:0]  sv_wdata;
    wire         tab_en;
    wire [7:0]   tab_addr;
    wire [31:0]  tab0_rdata;
    wire [31:0]  tab1_rdata;
    wire [31:0]  tab2_rdata;
    wire [255:0] delta_all;
    wire         div_start;
    wire [31:0]  div_num;
    wire [31:0]  div_den;
    wire         div_done;
    wire [15:0]  div_q;
    wire         lk_valid;
    wire         lk_ready;
    wire         lk_last;
    wire [3:0]   lk_chain;
    wire [17:0]  lk_x_i;
    wire [17:0]  lk_x_q;
    wire [17:0]  lk_e_i;
    wire [17:0]  lk_e_q;
    wire [17:0]  lk_l_i;
    wire [17:0]  lk_l_q;

    solver #(
        .LAGS (LAGS)
    ) u_solver (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .solve_start (solve_start),
        .solve_done  (solve_done),
        .sweeps_cfg  (sweeps_cfg),
        .sv_en       (sv_en),
        .sv_we       (sv_we),
        .sv_addr     (sv_addr),
        .sv_wdata    (sv_wdata),
        .avg_rdata   (avg_rdata),
        .sv_avg_busy (sv_avg_busy),
        .sv_tab_free (sv_tab_free),
        .sv_tab_done (sv_tab_done),
        .leak_stop   (leak_stop),
        .tab_en      (tab_en),
        .tab_addr    (tab_addr),
        .tab0_rdata  (tab0_rdata),
        .tab1_rdata  (tab1_rdata),
        .tab2_rdata  (tab2_rdata),
        .delta_all   (delta_all),
        .div_start   (div_start),
        .div_num     (div_num),
        .div_den     (div_den),
        .div_done    (div_done),
        .div_q       (div_q),
        .lk_valid    (lk_valid),
        .lk_ready    (lk_ready),
        .lk_last     (lk_last),
        .lk_chain    (lk_chain),
        .lk_x_i      (lk_x_i),
        .lk_x_q      (lk_x_q),
        .lk_e_i      (lk_e_i),
        .lk_e_q      (lk_e_q),
        .lk_l_i      (lk_l_i),
        .lk_l_q      (lk_l_q)
    );

    // Result unit
    wire        rs_en;
    wire        rs_we;
    wire [5:0]  rs_addr;
    wire [63:0] rs_wdata;
    wire [63:0] rs_rdata;
    wire        q_valid;
    wire        q_ready;
    wire [3:0]  q_chain;
    wire [1:0]  q_word;
    wire [31:0] q_data;
    wire        weak_event;

    result_unit u_resu (
        .clk            (clk_core),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .phase          (phase),
        .a_ref          (a_ref),
        .a_min          (a_min),
        .loop_shift_cfg (loop_shift_cfg),
        .lk_valid       (lk_valid),
        .lk_ready       (lk_ready),
        .lk_last        (lk_last),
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
        .div_done       (div_done),
        .div_q          (div_q),
        .delta_all      (delta_all),
        .rs_en          (rs_en),
        .rs_we          (rs_we),
        .rs_addr        (rs_addr),
        .rs_wdata       (rs_wdata),
        .rs_rdata       (rs_rdata),
        .rs_busy        (rs_busy),
        .rs_wait        (rs_wait),
        .q_valid        (q_valid),
        .q_ready        (q_ready),
        .q_chain        (q_chain),
        .q_word         (q_word),
        .q_data         (q_data),
        .weak_event     (weak_event),
        .result_done    (result_done)
    );

    // Correction bus
    corr_tx u_ctx (
        .clk        (clk_core),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .q_valid    (q_valid),
        .q_ready    (q_ready),
        .q_chain    (q_chain),
        .q_word     (q_word),
        .q_data     (q_data),
        .corr_valid (corr_valid),
        .corr_chain (corr_chain),
        .corr_word  (corr_word),
        .corr_data  (corr_data),
        .corr_ready (corr_ready)
    );

    // Register port
    wire        port_req;
    wire        port_we;
    wire [11:0] port_addr;
    wire [31:0] port_wdata;
    wire        port_ack;
    wire        core_req;
    wire        core_ack;
    wire [31:0] core_rdata;

    reg_port u_port (
        .clk        (clk_reg),
        .rst_n      (rst_reg_sync_n),
        .rst_core_n (rst_core_reg_n),
        .scan_en    (scan_en),
        .reg_req    (reg_req),
        .reg_we     (reg_we),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .req        (port_req),
        .req_we     (port_we),
        .req_addr   (port_addr),
        .req_wdata  (port_wdata),
        .ack_sync   (port_ack),
        .ack_rdata  (core_rdata)
    );

    reg_cdc u_cdc (
        .clk_core       (clk_core),
        .rst_core_n     (rst_n),
        .clk_reg        (clk_reg),
        .rst_reg_n      (rst_reg_sync_n),
        .rst_core_reg_n (rst_core_reg_n),
        .req            (port_req),
        .core_req       (core_req),
        .core_ack       (core_ack),
        .ack_sync       (port_ack)
    );

    wire [1:0]  rt_sel;
    wire [7:0]  rt_addr;
    wire [31:0] rt_wdata;
    wire        tab_taken;
    wire        ra_en;
    wire [5:0]  ra_addr;
    wire        avg_taken;
    wire        rr_en;
    wire [5:0]  rr_addr;
    wire        res_taken;

    reg_bank #(
        .LAGS (LAGS)
    ) u_regs (
        .clk            (clk_core),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .core_req       (core_req),
        .req_we         (port_we),
        .req_addr       (port_addr),
        .req_wdata      (port_wdata),
        .core_ack       (core_ack),
        .core_rdata     (core_rdata),
        .enable         (enable),
        .hold           (hold),
        .sweeps_cfg     (sweeps_cfg),
        .avg_shift_cfg  (avg_shift_cfg),
        .loop_shift_cfg (loop_shift_cfg),
        .loop_delay     (loop_delay),
        .a_ref          (a_ref),
        .a_min          (a_min),
        .swap_req       (swap_req),
        .swap_pending   (swap_pending),
        .inj_set        (inj_set),
        .cor_set        (cor_set),
        .phase          (phase),
        .dropped_event  (dropped_event),
        .weak_event     (weak_event),
        .seq_en         (seq_en),
        .seq_we         (seq_we),
        .seq_addr       (seq_addr),
        .seq_wdata      (seq_wdata),
        .seq_rdata      (seq_rdata),
        .rt_en          (rt_en),
        .rt_we          (rt_we),
        .rt_sel         (rt_sel),
        .rt_addr        (rt_addr),
        .rt_wdata       (rt_wdata),
        .tab_taken      (tab_taken),
        .tab0_rdata     (tab0_rdata),
        .tab1_rdata     (tab1_rdata),
        .tab2_rdata     (tab2_rdata),
        .ra_en          (ra_en),
        .ra_addr        (ra_addr),
        .avg_taken      (avg_taken),
        .avg_rdata      (avg_rdata),
        .rr_en          (rr_en),
        .rr_addr        (rr_addr),
        .res_taken      (res_taken),
        .rs_rdata       (rs_rdata)
    );

    // Table memories
    // The solver reads all three tables at one address; the register port
    // reaches one table in a cycle the solver leaves free.
    assign tab_taken = rt_en & grant_tab & !tab_en;

    wire       xcorr_we = !tab_en & rt_we;
    wire [7:0] xcorr_addr = tab_en ? tab_addr : rt_addr;

    sram_256x32 u_xcorr0 (
        .clk   (clk_core),
        .scan_en (scan_en),
        .en    (tab_en | (tab_taken & (rt_sel == 2'd0))),
        .we    (xcorr_we),
        .addr  (xcorr_addr),
        .wdata (rt_wdata),
        .rdata (tab0_rdata)
    );

    sram_256x32 u_xcorr1 (
        .clk   (clk_core),
        .scan_en (scan_en),
        .en    (tab_en | (tab_taken & (rt_sel == 2'd1))),
        .we    (xcorr_we),
        .addr  (xcorr_addr),
        .wdata (rt_wdata),
        .rdata (tab1_rdata)
    );

    sram_256x32 u_xcorr2 (
        .clk   (clk_core),
        .scan_en (scan_en),
        .en    (tab_en | (tab_taken & (rt_sel == 2'd2))),
        .we    (xcorr_we),
        .addr  (xcorr_addr),
        .wdata (rt_wdata),
        .rdata (tab2_rdata)
    );

    // Average memory
    assign avg_taken = ra_en & grant_avg & !avg_en & !sv_en;

    reg        avgm_we;
    reg [5:0]  avgm_addr;
    reg [63:0] avgm_wdata;

    always @(*) begin
        if (avg_en) begin
            avgm_we = avg_we;
            avgm_addr = avg_addr;
            avgm_wdata = avg_wdata;
        end else if (sv_en) begin
            avgm_we = sv_we;
            avgm_addr = sv_addr;
            avgm_wdata = sv_wdata;
        end else begin
            avgm_we = 1'b0;
            avgm_addr = ra_addr;
            avgm_wdata = sv_wdata;
        end
    end

    sram_64x64 u_avg (
        .clk   (clk_core),
        .scan_en (scan_en),
        .en    (avg_en | sv_en | avg_taken),
        .we    (avgm_we),
        .addr  (avgm_addr),
        .wdata (avgm_wdata),
        .rdata (avg_rdata)
    );

    // Results memory
    assign res_taken = rr_en & grant_res & !rs_en;

    sram_64x64 u_result (
        .clk   (clk_core),
        .scan_en (scan_en),
        .en    (rs_en | res_taken),
        .we    (rs_en & rs_we),
        .addr  (rs_en ? rs_addr : rr_addr),
        .wdata (rs_wdata),
        .rdata (rs_rdata)
    );

endmodule
