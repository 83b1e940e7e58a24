// Gauss-Seidel solver and leakage pass

module solver #(
    parameter LAGS = 3
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         solve_start,
    output reg          solve_done,
    input  wire [1:0]   sweeps_cfg,
    output reg          sv_en,
    output reg          sv_we,
    output reg  [5:0]   sv_addr,
    output reg  [63:0]  sv_wdata,
    input  wire [63:0]  avg_rdata,
    output wire         sv_avg_busy,
    output wire         sv_tab_free,
    output wire         sv_tab_done,
    input  wire         leak_stop,
    output reg          tab_en,
    output reg  [7:0]   tab_addr,
    input  wire [31:0]  tab0_rdata,
    input  wire [31:0]  tab1_rdata,
    input  wire [31:0]  tab2_rdata,
    input  wire [255:0] delta_all,
    output reg          div_start,
    output wire [31:0]  div_num,
    output reg  [31:0]  div_den,
    input  wire         div_done,
    input  wire [15:0]  div_q,
    output reg          lk_valid,
    input  wire         lk_ready,
    output wire         lk_last,
    output reg  [3:0]   lk_chain,
    output reg  [17:0]  lk_x_i,
    output reg  [17:0]  lk_x_q,
    output reg  [17:0]  lk_e_i,
    output reg  [17:0]  lk_e_q,
    output reg  [17:0]  lk_l_i,
    output reg  [17:0]  lk_l_q
);

    // Issue states
    localparam ST_IDLE  = 3'd0;
    localparam ST_DIAG  = 3'd1;
    localparam ST_PRO   = 3'd2;
    localparam ST_SWEEP = 3'd3;
    localparam ST_LEAK  = 3'd4;
    localparam ST_DRAIN = 3'd5;

    // Coefficient kinds
    localparam MODE_PROMPT = 2'd0;
    localparam MODE_EARLY  = 2'd1;
    localparam MODE_LATE   = 2'd2;

    // Destinations of read data
    localparam DEST_TERM = 2'd0;
    localparam DEST_LOW  = 2'd1;
    localparam DEST_HIGH = 2'd2;
    localparam DEST_X    = 2'd3;

    // Accumulator operations
    localparam ACC_NONE   = 3'd0;
    localparam ACC_INIT_E = 3'd1;
    localparam ACC_SUB_E  = 3'd2;
    localparam ACC_INIT_L = 3'd3;
    localparam ACC_SUB_L  = 3'd4;

    // Average SRAM map
    localparam [5:0] LAG_COUNT = LAGS[5:0];
    localparam [5:0] LAST_LAG  = LAG_COUNT - 6'd1;
    localparam [5:0] X_BASE    = {LAG_COUNT[1:0], 4'd0};
    localparam [5:0] YP_BASE   = 6'd48;

    // Chain 0's quotient must be back before chain 1's request goes out
    localparam [5:0] START_WAIT = 6'd6;

    wire gclk;

    reg        running;
    reg [2:0]  state;
    reg [1:0]  sweep;
    reg [1:0]  sweep_last;
    reg [3:0]  chain;
    reg [5:0]  pos;
    reg [1:0]  step;
    reg [1:0]  pending;

    // Issue fields of the current cycle
    reg        iss_tab;
    reg [7:0]  iss_taddr;
    reg [3:0]  iss_j;
    reg [1:0]  iss_mode;
    reg        iss_read;
    reg        iss_write;
    reg [5:0]  iss_saddr;
    reg [1:0]  iss_dest;
    reg        iss_yfmt;
    reg        iss_own;
    reg        iss_diag;
    reg [2:0]  iss_acc;
    reg        iss_elast;
    reg        iss_cap;
    reg        iss_chain_start;

    // Control pipeline
    reg [3:0]  j_p1;
    reg [3:0]  j_p2;
    reg [1:0]  mode_p1;
    reg [1:0]  mode_p2;
    reg [1:0]  mode_p3;
    reg [1:0]  mode_p4;
    reg [1:0]  mode_p5;
    reg [1:0]  mode_p6;
    reg [3:1]  read_p;
    reg [3:1]  write_p;
    reg [5:0]  saddr_p1;
    reg [5:0]  saddr_p2;
    reg [5:0]  saddr_p3;
    reg [1:0]  dest_p [1:6];
    reg [6:1]  load_p;
    reg [6:1]  yfmt_p;
    reg [6:1]  own_p;
    reg [9:1]  diag_p;
    reg [2:0]  acc_p [1:9];
    reg [10:1] elast_p;
    reg [10:1] cap_p;
    reg [3:0]  chain_p [1:10];

    // Interpolation operands
    reg signed [15:0] delta_p3;
    reg signed [16:0] op_s_i;
    reg signed [16:0] op_s_q;
    reg signed [17:0] op_u;
    reg signed [16:0] side_s_i;
    reg signed [16:0] side_s_q;
    reg signed [17:0] side_u;
    reg signed [15:0] side_t1_i;
    reg signed [15:0] side_t1_q;
    reg signed [15:0] t1_i_p4;
    reg signed [15:0] t1_q_p4;
    reg signed [15:0] t1_i_p5;
    reg signed [15:0] t1_q_p5;
    reg signed [15:0] t1_i_p6;
    reg signed [15:0] t1_q_p6;
    wire signed [35:0] pa_i;
    wire signed [35:0] pa_q;
    wire signed [35:0] pb_i;
    wire signed [35:0] pb_q;

    // Term product
    reg signed [15:0] coef_i;
    reg signed [15:0] coef_q;
    reg signed [17:0] term_i;
    reg signed [17:0] term_q;
    wire signed [34:0] pt_i;
    wire signed [34:0] pt_q;

    // Accumulators and results
    reg signed [39:0] acc_e_i;
    reg signed [39:0] acc_e_q;
    reg signed [39:0] acc_l_i;
    reg signed [39:0] acc_l_q;
    reg signed [17:0] err_i;
    reg signed [17:0] err_q;
    reg               err_valid;
    reg signed [31:0] low_i;
    reg signed [31:0] low_q;
    reg signed [17:0] prompt_i;
    reg signed [17:0] prompt_q;
    reg signed [17:0] xk_i;
    reg signed [17:0] xk_q;
    reg [3:0]         x_chain;

    // Reciprocal
    reg signed [15:0] rd_i;
    reg signed [16:0] rd_q;
    reg signed [15:0] rd_div_i;
    reg signed [16:0] rd_div_q;
    reg [15:0]        quot;
    reg               quot_valid;
    reg signed [17:0] rc_i;
    reg signed [17:0] rc_q;
    reg               rc_full;
    reg [2:1]         xe_p;
    reg [2:1]         xr_p;
    wire signed [36:0] px_i;
    wire signed [36:0] px_q;

    // Leakage hand-over
    reg               res_valid;
    reg [3:0]         res_chain;
    reg signed [17:0] res_x_i;
    reg signed [17:0] res_x_q;
    reg signed [17:0] res_e_i;
    reg signed [17:0] res_e_q;
    reg signed [17:0] res_l_i;
    reg signed [17:0] res_l_q;

    // Saturate a term scale value
    function [17:0] sat18;
        input [25:0] value;
        begin
            if (value[25] & ~(&value[24:17])) begin
                sat18 = 18'h20000;
            end else if (~value[25] & (|value[24:17])) begin
                sat18 = 18'h1ffff;
            end else begin
                sat18 = value[17:0];
            end
        end
    endfunction

    // Saturate a coefficient
    function [15:0] sat16;
        input [21:0] value;
        begin
            if (value[21] & ~(&value[20:15])) begin
                sat16 = 16'h8000;
            end else if (~value[21] & (|value[20:15])) begin
                sat16 = 16'h7fff;
            end else begin
                sat16 = value[15:0];
            end
        end
    endfunction

    assign div_num = 32'h0400_0000;

    // Gate the solver clock while it is idle
    clock_gate u_gate (
        .clk     (clk),
        .enable  (solve_start | running),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    // Decode the issue of this cycle. A sweep slot issues the chain's own
    // prompt read at position 0, the terms j = i+1 .. i-1 at positions 1-8
    // and 10-16, and the next chain's diagonal at 9. Every SRAM access lands
    // four cycles after its issue, so position 9 leaves the macro free for
    // the write of the previous chain's x, 13 cycles into the slot, while
    // that x is read last, 20 cycles into it. With LAGS = 2 a prologue first
    // writes ys(yP) of every chain to the spare words 48-63, so that a slot
    // needs one read per term.
    wire [3:0] term_n    = (pos <= 6'd8) ? pos[3:0] - 4'd1 : pos[3:0] - 4'd2;
    wire [3:0] sweep_j   = chain + 4'd1 + term_n;
    wire       from_yp   = (sweep == 2'd0) & ({1'b0, chain} + {1'b0, term_n} < 5'd15);
    wire [3:0] next_i    = chain + 4'd1;
    wire [3:0] leak_n    = pos[4:1] - 4'd1;
    wire [3:0] leak_j    = chain + 4'd1 + leak_n;
    wire       can_start = ~pending[1];
    wire       leak_parked = (state == ST_LEAK) & (pos == 6'd0) & ~can_start;
    wire [5:0] chain_w   = {2'd0, chain};
    wire [5:0] yp_word;
    wire [5:0] ys_word;
    wire [5:0] early_word;
    wire [5:0] x_word_j;
    wire [5:0] x_word_leak;
    wire [5:0] x_word_k;
    wire [5:0] pro_word;

    generate
        if (LAGS == 3) begin : g_map3
            assign yp_word = 6'd3 * {2'd0, sweep_j} + 6'd1;
            assign ys_word = 6'd3 * chain_w + 6'd1;
        end else begin : g_map2
            assign yp_word = YP_BASE + {2'd0, sweep_j};
            assign ys_word = YP_BASE + chain_w;
        end
    endgenerate

    assign early_word  = LAG_COUNT * chain_w;
    assign x_word_j    = X_BASE + {2'd0, sweep_j};
    assign x_word_leak = X_BASE + {2'd0, leak_j};
    assign x_word_k    = X_BASE + chain_w;
    assign pro_word    = {pos[4:0], step == 2'd1};

    always @(*) begin
        iss_tab         = 1'b0;
        iss_taddr       = {chain, sweep_j};
        iss_j           = sweep_j;
        iss_mode        = MODE_PROMPT;
        iss_read        = 1'b0;
        iss_write       = 1'b0;
        iss_saddr       = x_word_j;
        iss_dest        = DEST_TERM;
        iss_yfmt        = 1'b0;
        iss_own         = 1'b0;
        iss_diag        = 1'b0;
        iss_acc         = ACC_NONE;
        iss_elast       = 1'b0;
        iss_cap         = 1'b0;
        iss_chain_start = 1'b0;
        case (state)
            ST_DIAG: begin
                iss_tab   = (pos == 6'd0);
                iss_taddr = 8'd0;
                iss_j     = 4'd0;
                iss_diag  = iss_tab;
            end
            ST_PRO: begin
                if (step == 2'd2) begin
                    iss_write = (LAGS == 2) && (pos != 6'd0);
                    iss_saddr = YP_BASE + pos - 6'd1;
                end else begin
                    iss_read  = (LAGS == 2) && !pos[4];
                    iss_saddr = pro_word;
                    iss_dest  = (step == 2'd0) ? DEST_LOW : DEST_HIGH;
                end
            end
            ST_SWEEP: begin
                if (pos == 6'd0) begin
                    iss_read  = 1'b1;
                    iss_saddr = ys_word;
                    iss_yfmt  = (LAGS == 3);
                    iss_own   = 1'b1;
                    iss_acc   = ACC_INIT_E;
                end else if (pos == 6'd9) begin
                    iss_tab   = ~((sweep == sweep_last) & (chain == 4'd15));
                    iss_taddr = {next_i, next_i};
                    iss_j     = next_i;
                    iss_diag  = iss_tab;
                end else begin
                    iss_tab   = 1'b1;
                    iss_read  = 1'b1;
                    iss_saddr = from_yp ? yp_word : x_word_j;
                    iss_yfmt  = from_yp & (LAGS == 3);
                    iss_acc   = ACC_SUB_E;
                    iss_elast = (pos == 6'd16);
                end
            end
            ST_LEAK: begin
                iss_taddr = {chain, leak_j};
                iss_j     = leak_j;
                if (pos == 6'd0) begin
                    iss_chain_start = can_start;
                    iss_read  = can_start;
                    iss_saddr = early_word;
                    iss_yfmt  = 1'b1;
                    iss_own   = 1'b1;
                    iss_acc   = can_start ? ACC_INIT_E : ACC_NONE;
                end else if (pos == 6'd1) begin
                    iss_read  = 1'b1;
                    iss_saddr = early_word + LAST_LAG;
                    iss_yfmt  = 1'b1;
                    iss_own   = 1'b1;
                    iss_acc   = ACC_INIT_L;
                end else if (~pos[0]) begin
                    iss_tab   = 1'b1;
                    iss_mode  = MODE_EARLY;
                    iss_read  = 1'b1;
                    iss_saddr = x_word_leak;
                    iss_acc   = ACC_SUB_E;
                end else begin
                    iss_mode  = MODE_LATE;
                    iss_acc   = ACC_SUB_L;
                    if (pos == 6'd31) begin
                        iss_read  = 1'b1;
                        iss_saddr = x_word_k;
                        iss_dest  = DEST_X;
                        iss_cap   = 1'b1;
                    end
                end
            end
            default: begin
            end
        endcase
    end

    // Step through start, prologue, sweeps and leakage pass
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            running    <= 1'b0;
            state      <= ST_IDLE;
            sweep      <= 2'd0;
            sweep_last <= 2'd0;
            chain      <= 4'd0;
            pos        <= 6'd0;
            step       <= 2'd0;
            solve_done <= 1'b0;
        end else begin
            solve_done <= 1'b0;
            case (state)
                ST_IDLE: begin
                    if (solve_start) begin
                        running    <= 1'b1;
                        state      <= ST_DIAG;
                        sweep      <= 2'd0;
                        sweep_last <= (sweeps_cfg == 2'd0) ? 2'd0 : sweeps_cfg - 2'd1;
                        chain      <= 4'd0;
                        pos        <= 6'd0;
                        step       <= 2'd0;
                    end
                end
                ST_DIAG: begin
                    pos <= pos + 6'd1;
                    if (LAGS == 2) begin
                        state <= ST_PRO;
                        pos   <= 6'd0;
                    end else if (pos == START_WAIT) begin
                        state <= ST_SWEEP;
                        pos   <= 6'd0;
                    end
                end
                ST_PRO: begin
                    if (step == 2'd2) begin
                        step <= 2'd0;
                        pos  <= pos + 6'd1;
                        if (pos[4]) begin
                            state <= ST_SWEEP;
                            pos   <= 6'd0;
                        end
                    end else begin
                        step <= step + 2'd1;
                    end
                end
                ST_SWEEP: begin
                    if (pos == 6'd16) begin
                        pos   <= 6'd0;
                        chain <= chain + 4'd1;
                        if (chain == 4'd15) begin
                            sweep <= sweep + 2'd1;
                            if (sweep == sweep_last) begin
                                state      <= ST_LEAK;
                                solve_done <= 1'b1;
                            end
                        end
                    end else begin
                        pos <= pos + 6'd1;
                    end
                end
                ST_LEAK: begin
                    if (leak_parked & leak_stop) begin
                        state <= ST_DRAIN;
                    end else if (pos == 6'd31) begin
                        pos   <= 6'd0;
                        chain <= chain + 4'd1;
                        if (chain == 4'd15) begin
                            state <= ST_DRAIN;
                        end
                    end else if (pos != 6'd0 || can_start) begin
                        pos <= pos + 6'd1;
                    end
                end
                ST_DRAIN: begin
                    if (lk_valid & lk_ready & (pending == 2'd1)) begin
                        running <= 1'b0;
                        state   <= ST_IDLE;
                    end
                end
                default: begin
                    state <= ST_IDLE;
                end
            endcase
        end
    end

    // Count chains of the leakage pass issued but not handed over
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 2'd0;
        end else if (iss_chain_start & ~(lk_valid & lk_ready)) begin
            pending <= pending + 2'd1;
        end else if (~iss_chain_start & lk_valid & lk_ready) begin
            pending <= pending - 2'd1;
        end
    end

    // Drive the table macros
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            tab_en <= 1'b0;
        end else begin
            tab_en <= iss_tab;
        end
    end

    always @(posedge gclk) begin
        tab_addr <= iss_taddr;
    end

    // Shift the control fields along with the data
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            read_p  <= 3'd0;
            write_p <= 3'd0;
            load_p  <= 6'd0;
            diag_p  <= 9'd0;
            elast_p <= 10'd0;
            cap_p   <= 10'd0;
        end else begin
            read_p  <= {read_p[2:1], iss_read};
            write_p <= {write_p[2:1], iss_write};
            load_p  <= {load_p[5:1], iss_read};
            diag_p  <= {diag_p[8:1], iss_diag};
            elast_p <= {elast_p[9:1], iss_elast};
            cap_p   <= {cap_p[9:1], iss_cap};
        end
    end

    integer s;

    always @(posedge gclk) begin
        j_p1       <= iss_j;
        j_p2       <= j_p1;
        mode_p1    <= iss_mode;
        mode_p2    <= mode_p1;
        mode_p3    <= mode_p2;
        mode_p4    <= mode_p3;
        mode_p5    <= mode_p4;
        mode_p6    <= mode_p5;
        saddr_p1   <= iss_saddr;
        saddr_p2   <= saddr_p1;
        saddr_p3   <= saddr_p2;
        dest_p[1]  <= iss_dest;
        yfmt_p     <= {yfmt_p[5:1], iss_yfmt};
        own_p      <= {own_p[5:1], iss_own};
        acc_p[1]   <= iss_acc;
        chain_p[1] <= chain;
        for (s = 2; s <= 6; s = s + 1) begin
            dest_p[s] <= dest_p[s-1];
        end
        for (s = 2; s <= 9; s = s + 1) begin
            acc_p[s] <= acc_p[s-1];
        end
        for (s = 2; s <= 10; s = s + 1) begin
            chain_p[s] <= chain_p[s-1];
        end
    end

    // Select the delay estimate of the term's chain
    always @(posedge gclk) begin
        delta_p3 <= delta_all[{j_p2, 4'd0} +: 16];
    end

    // Stage 3: slopes and coefficients from the table words
    wire signed [15:0] t0_i = tab0_rdata[15:0];
    wire signed [15:0] t0_q = tab0_rdata[31:16];
    wire signed [15:0] t1_i = tab1_rdata[15:0];
    wire signed [15:0] t1_q = tab1_rdata[31:16];
    wire signed [15:0] t2_i = tab2_rdata[15:0];
    wire signed [15:0] t2_q = tab2_rdata[31:16];
    wire signed [16:0] up_i = t2_i - t1_i;
    wire signed [16:0] up_q = t2_q - t1_q;
    wire signed [16:0] dn_i = t1_i - t0_i;
    wire signed [16:0] dn_q = t1_q - t0_q;
    wire signed [17:0] u_mid  = {{2{delta_p3[15]}}, delta_p3};
    wire signed [17:0] u_high = u_mid + 18'sd32768;
    wire signed [17:0] u_low  = u_mid - 18'sd32768;

    always @(posedge gclk) begin
        if (mode_p3 == MODE_LATE) begin
            op_u    <= side_u;
            op_s_i  <= side_s_i;
            op_s_q  <= side_s_q;
            t1_i_p4 <= side_t1_i;
            t1_q_p4 <= side_t1_q;
        end else begin
            if ((LAGS == 3) && (mode_p3 == MODE_PROMPT)) begin
                op_u <= u_mid;
            end else begin
                op_u <= u_high;
            end
            if ((LAGS == 3) && (mode_p3 == MODE_PROMPT) && delta_p3[15]) begin
                op_s_i <= dn_i;
                op_s_q <= dn_q;
            end else begin
                op_s_i <= up_i;
                op_s_q <= up_q;
            end
            t1_i_p4 <= t1_i;
            t1_q_p4 <= t1_q;
        end
        side_u    <= u_low;
        side_s_i  <= dn_i;
        side_s_q  <= dn_q;
        side_t1_i <= t1_i;
        side_t1_q <= t1_q;
        t1_i_p5   <= t1_i_p4;
        t1_q_p5   <= t1_q_p4;
        t1_i_p6   <= t1_i_p5;
        t1_q_p6   <= t1_q_p5;
    end

    // Stages 4 and 5: slope times coefficient
    cmul #(
        .AW (17),
        .BW (18)
    ) u_interp_a (
        .clk (gclk),
        .a_i (op_s_i),
        .a_q (op_s_q),
        .b_i (op_u),
        .b_q (18'sd0),
        .p_i (pa_i),
        .p_q (pa_q)
    );

    generate
        if (LAGS == 2) begin : g_interp_b
            reg signed [16:0] opb_s_i;
            reg signed [16:0] opb_s_q;
            reg signed [17:0] opb_u;

            // The mean reference needs the lower slope as well
            always @(posedge gclk) begin
                opb_u   <= u_low;
                opb_s_i <= dn_i;
                opb_s_q <= dn_q;
            end

            cmul #(
                .AW (17),
                .BW (18)
            ) u_interp_b (
                .clk (gclk),
                .a_i (opb_s_i),
                .a_q (opb_s_q),
                .b_i (opb_u),
                .b_q (18'sd0),
                .p_i (pb_i),
                .p_q (pb_q)
            );
        end else begin : g_no_interp_b
            assign pb_i = 36'sd0;
            assign pb_q = 36'sd0;
        end
    endgenerate

    // Stage 6: coefficient, then the term
    wire               mean_ref = (LAGS == 2) && (mode_p6 == MODE_PROMPT);
    wire signed [36:0] pa_i_w   = {pa_i[35], pa_i};
    wire signed [36:0] pa_q_w   = {pa_q[35], pa_q};
    wire signed [36:0] pb_i_w   = {pb_i[35], pb_i};
    wire signed [36:0] pb_q_w   = {pb_q[35], pb_q};
    wire signed [36:0] pa_i_x2  = {pa_i, 1'b0};
    wire signed [36:0] pa_q_x2  = {pa_q, 1'b0};
    wire signed [36:0] sum_i    = mean_ref ? pa_i_w + pb_i_w : pa_i_x2;
    wire signed [36:0] sum_q    = mean_ref ? pa_q_w + pb_q_w : pa_q_x2;
    wire signed [21:0] t1_i_w   = {{6{t1_i_p6[15]}}, t1_i_p6};
    wire signed [21:0] t1_q_w   = {{6{t1_q_p6[15]}}, t1_q_p6};
    wire signed [21:0] frac_i   = {sum_i[36], sum_i[36:16]};
    wire signed [21:0] frac_q   = {sum_q[36], sum_q[36:16]};
    wire signed [21:0] r_i      = t1_i_w + frac_i;
    wire signed [21:0] r_q      = t1_q_w + frac_q;
    wire signed [15:0] rs_i     = sat16(r_i);
    wire signed [15:0] rs_q     = sat16(r_q);
    wire signed [32:0] pair_i   = {low_i[31], low_i} + {avg_rdata[31], avg_rdata[31:0]};
    wire signed [32:0] pair_q   = {low_q[31], low_q} + {avg_rdata[63], avg_rdata[63:32]};

    always @(posedge gclk) begin
        if (own_p[6]) begin
            coef_i <= 16'sd16384;
            coef_q <= 16'sd0;
        end else begin
            coef_i <= rs_i;
            coef_q <= rs_q;
        end
        if (diag_p[6]) begin
            term_i <= {{2{rs_q[15]}}, rs_q};
            term_q <= {{2{rs_i[15]}}, rs_i};
        end else if (load_p[6] && (dest_p[6] == DEST_TERM)) begin
            if (yfmt_p[6]) begin
                term_i <= avg_rdata[31:14];
                term_q <= avg_rdata[63:46];
            end else begin
                term_i <= avg_rdata[17:0];
                term_q <= avg_rdata[49:32];
            end
        end
        if (load_p[6] && (dest_p[6] == DEST_LOW)) begin
            low_i <= avg_rdata[31:0];
            low_q <= avg_rdata[63:32];
        end
        if (load_p[6] && (dest_p[6] == DEST_HIGH)) begin
            prompt_i <= pair_i[32:15];
            prompt_q <= pair_q[32:15];
        end
        if (load_p[6] && (dest_p[6] == DEST_X)) begin
            xk_i <= avg_rdata[17:0];
            xk_q <= avg_rdata[49:32];
        end
    end

    // Stages 7 and 8: coefficient times term
    cmul #(
        .AW (16),
        .BW (18)
    ) u_term (
        .clk (gclk),
        .a_i (coef_i),
        .a_q (coef_q),
        .b_i (term_i),
        .b_q (term_q),
        .p_i (pt_i),
        .p_q (pt_q)
    );

    // Stage 7: keep the diagonal for the reciprocal
    always @(posedge gclk) begin
        if (diag_p[7]) begin
            rd_i <= coef_i;
            rd_q <= -{coef_q[15], coef_q};
        end
    end

    // Stage 9: accumulate; a diagonal product is |Rd|^2
    wire signed [39:0] pt_i_w = {{5{pt_i[34]}}, pt_i};
    wire signed [39:0] pt_q_w = {{5{pt_q[34]}}, pt_q};

    always @(posedge gclk) begin
        case (acc_p[9])
            ACC_INIT_E: begin
                acc_e_i <= pt_i_w;
                acc_e_q <= pt_q_w;
            end
            ACC_SUB_E: begin
                acc_e_i <= acc_e_i - pt_i_w;
                acc_e_q <= acc_e_q - pt_q_w;
            end
            ACC_INIT_L: begin
                acc_l_i <= pt_i_w;
                acc_l_q <= pt_q_w;
            end
            ACC_SUB_L: begin
                acc_l_i <= acc_l_i - pt_i_w;
                acc_l_q <= acc_l_q - pt_q_w;
            end
            default: begin
            end
        endcase
        if (diag_p[9]) begin
            div_den  <= pt_q[31:0];
            rd_div_i <= rd_i;
            rd_div_q <= rd_q;
        end
    end

    // Request the reciprocal's quotient
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            div_start <= 1'b0;
        end else begin
            div_start <= diag_p[9];
        end
    end

    // Stage 10: error term of a finished chain
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            err_valid <= 1'b0;
        end else begin
            err_valid <= elast_p[10];
        end
    end

    always @(posedge gclk) begin
        if (elast_p[10]) begin
            err_i   <= sat18(acc_e_i[39:14]);
            err_q   <= sat18(acc_e_q[39:14]);
            x_chain <= chain_p[10];
        end
    end

    // Share the second multiplier between e x rc and the reciprocal.
    // A new reciprocal waits until the chain before has taken the old one.
    wire               use_rc = quot_valid & ~rc_full & ~err_valid;
    wire signed [17:0] xa_i   = err_valid ? err_i : {{2{rd_div_i[15]}}, rd_div_i};
    wire signed [17:0] xa_q   = err_valid ? err_q : {rd_div_q[16], rd_div_q};
    wire signed [17:0] xb_i   = err_valid ? rc_i : {2'd0, quot};
    wire signed [17:0] xb_q   = err_valid ? rc_q : 18'sd0;

    cmul #(
        .AW (18),
        .BW (18)
    ) u_xmul (
        .clk (gclk),
        .a_i (xa_i),
        .a_q (xa_q),
        .b_i (xb_i),
        .b_q (xb_q),
        .p_i (px_i),
        .p_q (px_q)
    );

    // Scale the product back to the term format
    wire signed [17:0] x_i = sat18({{3{px_i[36]}}, px_i[36:14]});
    wire signed [17:0] x_q = sat18({{3{px_q[36]}}, px_q[36:14]});

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            quot_valid <= 1'b0;
            rc_full    <= 1'b0;
            xe_p       <= 2'd0;
            xr_p       <= 2'd0;
        end else begin
            if (solve_start) begin
                quot_valid <= 1'b0;
            end else if (div_done) begin
                quot_valid <= 1'b1;
            end else if (use_rc) begin
                quot_valid <= 1'b0;
            end
            if (solve_start) begin
                rc_full <= 1'b0;
            end else if (xr_p[2]) begin
                rc_full <= 1'b1;
            end else if (err_valid) begin
                rc_full <= 1'b0;
            end
            xe_p <= {xe_p[1], err_valid};
            xr_p <= {xr_p[1], use_rc};
        end
    end

    always @(posedge gclk) begin
        if (div_done) begin
            quot <= div_q;
        end
        if (xr_p[2]) begin
            rc_i <= x_i;
            rc_q <= x_q;
        end
    end

    // Drive the average SRAM: solved term, prologue word or a read
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            sv_en <= 1'b0;
        end else begin
            sv_en <= xe_p[2] | read_p[3] | write_p[3];
        end
    end

    always @(posedge gclk) begin
        if (xe_p[2]) begin
            sv_we    <= 1'b1;
            sv_addr  <= X_BASE + {2'd0, x_chain};
            sv_wdata <= {{14{x_q[17]}}, x_q, {14{x_i[17]}}, x_i};
        end else if (write_p[3]) begin
            sv_we    <= 1'b1;
            sv_addr  <= saddr_p3;
            sv_wdata <= {{14{prompt_q[17]}}, prompt_q, {14{prompt_i[17]}}, prompt_i};
        end else begin
            sv_we   <= 1'b0;
            sv_addr <= saddr_p3;
        end
    end

    // Fraction bits that the shifts drop
    wire unused_bits = ^{px_i[13:0], px_q[13:0], sum_i[15:0], sum_q[15:0], pair_i[14:0], pair_q[14:0]};

    // Busy while any access of the solver may still reach the macro
    assign sv_avg_busy = (running & (state != ST_DRAIN) & ~leak_parked)
                       | (|read_p) | (|write_p) | xe_p[1] | xe_p[2] | sv_en;

    // Leave the tables to the register port
    // A parked leakage pass issues its next table read at least four cycles
    // after a chain slot frees. A write waits for the drain, so that every
    // chain of a pass is computed from one set of tables.
    assign sv_tab_free = ~running | (state == ST_DRAIN) | (leak_parked & ~tab_en);
    assign sv_tab_done = ~running | (state == ST_DRAIN);

    // Mark the last chain of the pass
    assign lk_last = (state == ST_DRAIN) & (pending == 2'd1);

    // Stage 10: early and late results of a leakage chain
    wire signed [17:0] fin_e_i = sat18(acc_e_i[39:14]);
    wire signed [17:0] fin_e_q = sat18(acc_e_q[39:14]);
    wire signed [17:0] fin_l_i = sat18(acc_l_i[39:14]);
    wire signed [17:0] fin_l_q = sat18(acc_l_q[39:14]);

    // Park a finished chain only while the output still waits
    always @(posedge gclk) begin
        if (cap_p[10]) begin
            res_chain <= chain_p[10];
            res_x_i   <= xk_i;
            res_x_q   <= xk_q;
            res_e_i   <= fin_e_i;
            res_e_q   <= fin_e_q;
            res_l_i   <= fin_l_i;
            res_l_q   <= fin_l_q;
        end
    end

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
            lk_valid  <= 1'b0;
        end else begin
            if (cap_p[10] & lk_valid & ~lk_ready) begin
                res_valid <= 1'b1;
            end else if (~lk_valid | lk_ready) begin
                res_valid <= 1'b0;
            end
            if (res_valid | cap_p[10]) begin
                lk_valid <= 1'b1;
            end else if (lk_ready) begin
                lk_valid <= 1'b0;
            end
        end
    end

    always @(posedge gclk) begin
        if (res_valid & (~lk_valid | lk_ready)) begin
            lk_chain <= res_chain;
            lk_x_i   <= res_x_i;
            lk_x_q   <= res_x_q;
            lk_e_i   <= res_e_i;
            lk_e_q   <= res_e_q;
            lk_l_i   <= res_l_i;
            lk_l_q   <= res_l_q;
        end else if (cap_p[10] & (~lk_valid | lk_ready)) begin
            lk_chain <= chain_p[10];
            lk_x_i   <= xk_i;
            lk_x_q   <= xk_q;
            lk_e_i   <= fin_e_i;
            lk_e_q   <= fin_e_q;
            lk_l_i   <= fin_l_i;
            lk_l_q   <= fin_l_q;
        end
    end

endmodule
