// Cubic Lagrange tap generator

module tap_gen (
    input  wire        clk,
    input  wire [14:0] u,
    output reg  [15:0] h0,
    output reg  [15:0] h1,
    output reg  [15:0] h2,
    output reg  [15:0] h3
);

    // Each 18 x 18 product is split on the second operand: the first stage
    // forms the two 18 x 9 halves and the second stage adds them
    function [27:0] product_low;
        input [17:0] x;
        input [8:0]  y;
        reg signed [17:0] x_signed;
        reg signed [9:0]  y_signed;
        begin
            x_signed    = x;
            y_signed    = {1'b0, y};
            product_low = x_signed * y_signed;
        end
    endfunction

    function [26:0] product_high;
        input [17:0] x;
        input [8:0]  y;
        reg signed [17:0] x_signed;
        reg signed [8:0]  y_signed;
        begin
            x_signed     = x;
            y_signed     = y;
            product_high = x_signed * y_signed;
        end
    endfunction

    function [35:0] product_sum;
        input [26:0] high;
        input [27:0] low;
        begin
            product_sum = {high, 9'd0} + {{8{low[27]}}, low};
        end
    endfunction

    function [15:0] sat16;
        input [18:0] value;
        begin
            if (value[18] && !(&value[17:15]))
                sat16 = 16'h8000;
            else if (!value[18] && (|value[17:15]))
                sat16 = 16'h7FFF;
            else
                sat16 = value[15:0];
        end
    endfunction

    // Stage 1: a*b and u*cc halves
    wire [17:0] u_ext  = {3'b000, u};
    wire [17:0] node_a = {3'b111, u};
    wire [17:0] node_b = {3'b110, u};
    wire [17:0] node_c = {3'b001, u};

    reg [27:0] ab_low;
    reg [26:0] ab_high;
    reg [27:0] uc_low;
    reg [26:0] uc_high;
    reg [14:0] u_d1;
    reg [17:0] neg_b_d1;

    always @(posedge clk) begin
        ab_low   <= product_low(node_a, node_b[8:0]);
        ab_high  <= product_high(node_a, node_b[17:9]);
        uc_low   <= product_low(u_ext, node_c[8:0]);
        uc_high  <= product_high(u_ext, node_c[17:9]);
        u_d1     <= u;
        neg_b_d1 <= 18'd65536 - u_ext;
    end

    // Stage 2: pab and puc
    wire [35:0] ab_full = product_sum(ab_high, ab_low);
    wire [35:0] uc_full = product_sum(uc_high, uc_low);

    reg [17:0] pab;
    reg [17:0] puc;
    reg [14:0] u_d2;
    reg [17:0] neg_b_d2;

    always @(posedge clk) begin
        pab      <= ab_full[32:15];
        puc      <= uc_full[32:15];
        u_d2     <= u_d1;
        neg_b_d2 <= neg_b_d1;
    end

    // Stage 3: halves of the four cubic products
    wire [17:0] u2_ext  = {3'b000, u_d2};
    wire [17:0] node_a2 = {3'b111, u_d2};
    wire [17:0] node_c2 = {3'b001, u_d2};

    reg [27:0] up_low;
    reg [26:0] up_high;
    reg [27:0] cp_low;
    reg [26:0] cp_high;
    reg [27:0] bp_low;
    reg [26:0] bp_high;
    reg [27:0] ap_low;
    reg [26:0] ap_high;

    always @(posedge clk) begin
        up_low  <= product_low(u2_ext, pab[8:0]);
        up_high <= product_high(u2_ext, pab[17:9]);
        cp_low  <= product_low(node_c2, pab[8:0]);
        cp_high <= product_high(node_c2, pab[17:9]);
        bp_low  <= product_low(neg_b_d2, puc[8:0]);
        bp_high <= product_high(neg_b_d2, puc[17:9]);
        ap_low  <= product_low(node_a2, puc[8:0]);
        ap_high <= product_high(node_a2, puc[17:9]);
    end

    // Stage 4: h1 and h2 complete; h2 rounds up because it is negated
    wire [35:0] up_full = product_sum(up_high, up_low);
    wire [35:0] cp_full = product_sum(cp_high, cp_low);
    wire [35:0] bp_full = product_sum(bp_high, bp_low) + 36'd131071;
    wire [35:0] ap_full = product_sum(ap_high, ap_low);

    reg [17:0] m0;
    reg [17:0] m3;
    reg [15:0] h1_d4;
    reg [15:0] h2_d4;

    always @(posedge clk) begin
        m0    <= up_full[32:15];
        m3    <= ap_full[32:15];
        h1_d4 <= sat16(cp_full[35:17]);
        h2_d4 <= sat16(bp_full[35:17]);
    end

    // Stage 5: times 85, the low byte of 21845
    reg [24:0] m0_85;
    reg [24:0] m3_85;
    reg [15:0] h1_d5;
    reg [15:0] h2_d5;

    always @(posedge clk) begin
        m0_85 <= {{7{m0[17]}}, m0} * 25'd85;
        m3_85 <= {{7{m3[17]}}, m3} * 25'd85;
        h1_d5 <= h1_d4;
        h2_d5 <= h2_d4;
    end

    // Stage 6: times 257 completes 21845; h0 rounds up because it is negated
    wire [35:0] m0_ext  = {{11{m0_85[24]}}, m0_85};
    wire [35:0] m3_ext  = {{11{m3_85[24]}}, m3_85};
    wire [35:0] h0_full = 36'd262143 - (m0_ext << 8) - m0_ext;
    wire [35:0] h3_full = (m3_ext << 8) + m3_ext;

    always @(posedge clk) begin
        h0 <= sat16({h0_full[35], h0_full[35:18]});
        h1 <= h1_d5;
        h2 <= h2_d5;
        h3 <= sat16({h3_full[35], h3_full[35:18]});
    end

    wire unused_bits = ^{ab_full[35:33], ab_full[14:0], uc_full[35:33], uc_full[14:0],
                         up_full[35:33], up_full[14:0], ap_full[35:33], ap_full[14:0],
                         cp_full[16:0], bp_full[16:0], h0_full[17:0], h3_full[17:0]};

endmodule
