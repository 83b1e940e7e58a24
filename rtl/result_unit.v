// Result unit for gains, delays and taps

module result_unit (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [1:0]   phase,
    input  wire [15:0]  a_ref,
    input  wire [15:0]  a_min,
    input  wire [3:0]   loop_shift_cfg,

    input  wire         lk_valid,
    output wire         lk_ready,
    input  wire         lk_last,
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
    output wire         div_done,
    output wire [15:0]  div_q,

    output reg  [255:0] delta_all,

    output reg          rs_en,
    output reg          rs_we,
    output reg  [5:0]   rs_addr,
    output reg  [63:0]  rs_wdata,
    input  wire [63:0]  rs_rdata,
    output wire         rs_busy,
    output wire         rs_wait,

    output reg          q_valid,
    input  wire         q_ready,
    output reg  [3:0]   q_chain,
    output reg  [1:0]   q_word,
    output reg  [31:0]  q_data,

    output reg          weak_event,
    output reg          result_done
);

    // Offsets within a chain's schedule, counted from the cycle after the
    // hand-off. Chains start at least 32 cycles apart, so every register
    // below is rewritten only after its last use by the previous chain.
    localparam [4:0] SLOT_WAIT = 5'd31;
    localparam T_VEC_E    = 0;
    localparam T_VEC_L    = 1;
    localparam T_MAG_X    = 13;
    localparam T_MAG_E    = 14;
    localparam T_MAG_L    = 15;
    localparam T_WEAK     = 16;
    localparam T_DECIDE   = 17;
    localparam T_DIV_D    = 21;
    localparam T_GAIN     = 22;
    localparam T_DISC     = 30;
    localparam T_STEP     = 31;
    localparam T_TAPS     = 32;
    localparam T_HEAD     = 36;
    localparam T_TAPS_OUT = 37;

    // Stop the whole pipeline while the queue refuses a word. The gates
    // also open during reset, so that every register behind them sees a
    // clock edge while reset is low, whatever state it starts from.
    wire result_phase = (phase == 2'd3);
    wire solve_phase  = (phase == 2'd2);
    wire stall        = q_valid & !q_ready;
    wire advance      = result_phase & !stall;
    wire gclk;
    wire div_clk;

    assign rs_wait = stall;

    clock_gate u_gate (
        .clk     (clk),
        .enable  (advance | !rst_n),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    clock_gate u_div_gate (
        .clk     (clk),
        .enable  (advance | solve_phase | !rst_n),
        .scan_en (scan_en),
        .gclk    (div_clk)
    );

    // Accept a chain at most every 32 cycles
    reg  [4:0]          slot_wait;
    reg  [T_TAPS_OUT:0] token;
    wire                handoff = lk_valid & lk_ready;

    assign lk_ready = advance & (slot_wait == 5'd0);

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            slot_wait <= 5'd0;
            token     <= {(T_TAPS_OUT+1){1'b0}};
        end else begin
            token <= {token[T_TAPS_OUT-1:0], handoff};
            if (handoff)
                slot_wait <= SLOT_WAIT;
            else if (slot_wait != 5'd0)
                slot_wait <= slot_wait - 5'd1;
        end
    end

    // Hold the early and late terms for their vectorings
    reg [3:0]  chain;
    reg        last;
    reg [17:0] e_i;
    reg [17:0] e_q;
    reg [17:0] l_i;
    reg [17:0] l_q;

    always @(posedge gclk) begin
        if (handoff) begin
            chain <= lk_chain;
            last  <= lk_last;
            e_i   <= lk_e_i;
            e_q   <= lk_e_q;
            l_i   <= lk_l_i;
            l_q   <= lk_l_q;
        end
    end

    // Lend the divider to the solver during the solve phase. The second
    // division starts in the last step of the first.
    wire        quotient_done;
    wire [15:0] quotient;
    wire        quotient_zero;
    wire        quotient_overflow;
    wire [19:0] cordic_x;
    wire [19:0] cordic_y;
    wire [15:0] cordic_z;
    reg  [19:0] ab_sum;
    reg  [18:0] ab_diff;

    wire        own_start = token[T_MAG_X] | token[T_DIV_D];
    wire [31:0] own_num   = token[T_MAG_X] ? {16'd0, a_ref} : {13'd0, ab_diff};
    wire [31:0] own_den   = token[T_MAG_X] ? {12'd0, cordic_x} : {12'd0, ab_sum};

    divider u_divider (
        .clk      (div_clk),
        .rst_n    (rst_n),
        .start    (solve_phase ? div_start : own_start),
        .num      (solve_phase ? div_num : own_num),
        .den      (solve_phase ? div_den : own_den),
        .done     (quotient_done),
        .quotient (quotient),
        .zero     (quotient_zero),
        .overflow (quotient_overflow)
    );

    assign div_done = quotient_done & solve_phase;
    assign div_q    = quotient;

    // Run three vectorings, then the gain rotation. The vector x enters
    // straight from the solver's hand-off registers in the hand-off cycle,
    // when no other operation of the schedule is due.
    reg  [15:0] neg_phi;
    reg  [19:0] cordic_x_in;
    reg  [19:0] cordic_y_in;

    always @(*) begin
        if (token[T_VEC_E]) begin
            cordic_x_in = {{2{e_i[17]}}, e_i};
            cordic_y_in = {{2{e_q[17]}}, e_q};
        end else if (token[T_VEC_L]) begin
            cordic_x_in = {{2{l_i[17]}}, l_i};
            cordic_y_in = {{2{l_q[17]}}, l_q};
        end else if (token[T_GAIN]) begin
            cordic_x_in = {4'd0, quotient};
            cordic_y_in = 20'd0;
        end else begin
            cordic_x_in = {{2{lk_x_i[17]}}, lk_x_i};
            cordic_y_in = {{2{lk_x_q[17]}}, lk_x_q};
        end
    end

    cordic u_cordic (
        .clk    (gclk),
        .rotate (token[T_GAIN]),
        .x_in   (cordic_x_in),
        .y_in   (cordic_y_in),
        .z_in   (neg_phi),
        .x_out  (cordic_x),
        .y_out  (cordic_y),
        .z_out  (cordic_z)
    );

    // Capture magnitudes and phase
    reg [15:0] phi;
    reg [15:0] mag_x_sat;
    reg [15:0] mag_e_sat;
    reg [15:0] mag_l_sat;
    reg        x_below_min;
    reg [18:0] mag_e;
    reg        e_ge_l;

    wire [18:0] mag_cur = cordic_x[18:0];

    always @(posedge gclk) begin
        if (token[T_MAG_X]) begin
            phi         <= cordic_z;
            neg_phi     <= 16'd0 - cordic_z;
            mag_x_sat   <= (|mag_cur[18:16]) ? 16'hFFFF : mag_cur[15:0];
            x_below_min <= (mag_cur < {3'd0, a_min});
        end
        if (token[T_MAG_E]) begin
            mag_e     <= mag_cur;
            mag_e_sat <= (|mag_cur[18:16]) ? 16'hFFFF : mag_cur[15:0];
        end
        if (token[T_MAG_L]) begin
            mag_l_sat <= (|mag_cur[18:16]) ? 16'hFFFF : mag_cur[15:0];
            ab_sum    <= {1'b0, mag_e} + {1'b0, mag_cur};
            e_ge_l    <= (mag_e >= mag_cur);
            if (mag_e >= mag_cur)
                ab_diff <= mag_e - mag_cur;
            else
                ab_diff <= mag_cur - mag_e;
        end
    end

    // Apply the weak rule
    reg  [15:0] gain_valid;
    reg         chain_weak;
    reg         valid_before;
    reg         neutral;
    reg  [3:0]  chain_late;
    reg         last_late;
    reg  [15:0] delta_old;

    always @(posedge gclk) begin
        if (token[T_WEAK]) begin
            chain_weak   <= x_below_min | (ab_sum < {4'd0, a_min});
            valid_before <= gain_valid[chain];
            chain_late   <= chain;
            last_late    <= last;
            delta_old    <= delta_all[{chain, 4'd0} +: 16];
        end
        if (token[T_DECIDE])
            neutral <= chain_weak & !valid_before;
    end

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n)
            gain_valid <= 16'd0;
        else if (token[T_DECIDE] && !chain_weak)
            gain_valid[chain_late] <= 1'b1;
    end

    // Collect the flags of both divisions
    reg flag_zero;
    reg flag_overflow;

    always @(posedge gclk) begin
        if (token[T_GAIN]) begin
            flag_zero     <= quotient_zero;
            flag_overflow <= quotient_overflow;
        end
        if (token[T_DISC]) begin
            flag_zero     <= flag_zero | quotient_zero;
            flag_overflow <= flag_overflow | quotient_overflow;
        end
    end

    // Form the discriminator and the delay step
    wire [14:0] half_q   = quotient[15:1];
    wire [17:0] delta_ex = {{2{delta_old[15]}}, delta_old};

    reg  [15:0] disc;
    reg  [17:0] step_full;
    reg  [15:0] delta_new;
    reg  [16:0] correction;

    wire signed [17:0] step_signed = step_full;
    wire signed [17:0] step_scaled = step_signed >>> loop_shift_cfg;
    wire        [16:0] step_shift  = chain_weak ? 17'd0 : step_scaled[16:0];

    // The update needs no clamp. A step of asr(-D - delta, s) never carries
    // delta past -D, and the sum always fits 16 bits. The correction
    // -delta_new for the taps is formed beside it.
    always @(posedge gclk) begin
        if (token[T_DISC]) begin
            disc      <= e_ge_l ? {1'b0, half_q} : 16'd0 - {1'b0, half_q};
            step_full <= ({3'd0, half_q} ^ {18{e_ge_l}}) + ~delta_ex + {16'd0, e_ge_l, !e_ge_l};
        end
        if (token[T_STEP]) begin
            delta_new  <= delta_old + step_shift[15:0];
            correction <= ~delta_ex[16:0] + ~step_shift + 17'd2;
        end
    end

    // Hold the new delays until the pass ends
    reg [255:0] pending;
    integer     k;

    // A pass that a table write ends early commits the chains it did not
    // reach unchanged, so these words start from the reset value too.
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 256'd0;
        end else if (token[T_TAPS]) begin
            for (k = 0; k < 16; k = k + 1) begin
                if (chain_late == k[3:0])
                    pending[16*k +: 16] <= delta_new;
            end
        end
    end

    reg  q_last;
    wire last_word = q_valid & q_last & (q_word == 2'd3);

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n)
            delta_all <= 256'd0;
        else if (last_word)
            delta_all <= pending;
    end

    // Form the taps
    wire [15:0] tap0;
    wire [15:0] tap1;
    wire [15:0] tap2;
    wire [15:0] tap3;

    tap_gen u_taps (
        .clk (gclk),
        .u   ({correction[12:0], 2'b00}),
        .h0  (tap0),
        .h1  (tap1),
        .h2  (tap2),
        .h3  (tap3)
    );

    reg [31:0] taps_late;

    always @(posedge gclk) begin
        if (token[T_TAPS_OUT])
            taps_late <= {tap3, tap2};
    end

    // Choose the new, previous or neutral gain as the rotation ends
    reg  [31:0] readback;
    reg  [31:0] gain;
    wire [17:0] gain_i = cordic_x[19:2];
    wire [17:0] gain_q = cordic_y[19:2];

    function [15:0] sat16;
        input [17:0] value;
        begin
            if (value[17] && !(&value[16:15]))
                sat16 = 16'h8000;
            else if (!value[17] && (|value[16:15]))
                sat16 = 16'h7FFF;
            else
                sat16 = value[15:0];
        end
    endfunction

    always @(*) begin
        if (!chain_weak)
            gain = {sat16(gain_q), sat16(gain_i)};
        else if (valid_before)
            gain = readback;
        else
            gain = 32'h0000_4000;
    end

    // Assemble the result words
    wire [7:0]  whole = {{4{correction[16]}}, correction[16:13]};
    wire [4:0]  flags = {1'b0, neutral, flag_overflow, flag_zero, chain_weak};
    wire [63:0] word0 = {phi, mag_x_sat, gain};
    wire [63:0] word1 = {delta_new, disc, tap1, tap0};
    wire [63:0] word2 = {mag_l_sat, mag_e_sat, taps_late};
    wire [63:0] word3 = {32'd0, delta_new, 3'd0, flags, whole};

    wire       load_first = token[T_HEAD];
    wire       load_next  = q_valid & (q_word != 2'd3);
    wire [1:0] word_next  = load_first ? 2'd0 : q_word + 2'd1;
    wire [3:0] chain_next = load_first ? chain_late : q_chain;
    wire       last_next  = load_first ? last_late : q_last;

    reg [63:0] word_data;

    always @(*) begin
        case (word_next)
            2'd0:    word_data = word0;
            2'd1:    word_data = word1;
            2'd2:    word_data = word2;
            default: word_data = word3;
        endcase
    end

    // Present the words to the queue one at a time
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n)
            q_valid <= 1'b0;
        else if (load_first)
            q_valid <= 1'b1;
        else if (q_valid && q_word == 2'd3)
            q_valid <= 1'b0;
    end

    always @(posedge gclk) begin
        if (load_first || load_next) begin
            q_word  <= word_next;
            q_chain <= chain_next;
            q_last  <= last_next;
            q_data  <= word_data[31:0];
        end
    end

    // Write each word to the results SRAM as it reaches the head, and read
    // back word 0 for a weak chain whose gain is valid. The enable pulses on
    // the free-running clock, so a stall never repeats an access, and the
    // read data is caught on that clock too.
    wire read_back = token[T_DECIDE] & chain_weak & valid_before;
    wire write_now = load_first | load_next;
    reg  read_wait1;
    reg  read_wait2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rs_en       <= 1'b0;
            rs_we       <= 1'b0;
            read_wait1  <= 1'b0;
            read_wait2  <= 1'b0;
            weak_event  <= 1'b0;
            result_done <= 1'b0;
        end else begin
            rs_en       <= advance & (write_now | read_back);
            rs_we       <= advance & write_now;
            read_wait1  <= rs_en & !rs_we;
            read_wait2  <= read_wait1;
            weak_event  <= advance & token[T_DECIDE] & chain_weak;
            result_done <= advance & last_word;
        end
    end

    // Gate the access and read-back clocks
    wire access_clk;
    wire readback_clk;

    clock_gate u_access_gate (
        .clk     (clk),
        .enable  (advance & (write_now | read_back)),
        .scan_en (scan_en),
        .gclk    (access_clk)
    );

    clock_gate u_readback_gate (
        .clk     (clk),
        .enable  (read_wait2),
        .scan_en (scan_en),
        .gclk    (readback_clk)
    );

    always @(posedge access_clk) begin
        if (advance && write_now) begin
            rs_addr  <= {chain_next, word_next};
            rs_wdata <= word_data;
        end else begin
            rs_addr <= {chain_late, 2'd0};
        end
    end

    always @(posedge readback_clk) begin
        readback <= rs_rdata[31:0];
    end

    assign rs_busy = rs_en | read_wait1 | read_wait2;

    wire unused_bits = ^{cordic_x[19], cordic_x[1:0], cordic_y[1:0], rs_rdata[63:32],
                         quotient[0], step_scaled[17]};

endmodule
