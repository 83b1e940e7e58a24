// Cubic Lagrange tap generator

module tap_gen (
    input  wire        clk,
    input  wire [14:0] u,
    output reg  [15:0] h0,
    output reg  [15:0] h1,
    output reg  [15:0] h2,
    output reg  [15:0] h3
);

    // With a = u - 2**15, b = u - 2**16 and cc = u + 2**15 every product of
    // the taps reduces to u*u, u*pab or u*puc plus multiples of 2**15.
    //   a*b   = u*u + (2**16 - 3u) * 2**15      u*cc = u*u + u * 2**15
    //   cc*pab = u*pab + pab * 2**15            b*puc = u*puc - puc * 2**16
    //   a*puc  = u*puc - puc * 2**15
    // Each of the three products is split on u. The first stage forms the
    // two halves and the second stage adds them with the other terms.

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

    // Form the halves of u*u
    reg [22:0] square_low;
    reg [21:0] square_high;
    reg [14:0] u_d1;
    reg [17:0] ab_offset;

    always @(posedge clk) begin
        square_low  <= u * u[7:0];
        square_high <= u * u[14:8];
        u_d1        <= u;
        ab_offset   <= 18'd65536 - {3'd0, u} - {2'd0, u, 1'b0};
    end

    // Add them up to pab and puc
    // The offset of a*b may be negative, which only disturbs bits above 32.
    wire [35:0] square  = {6'd0, square_high, 8'd0} + {13'd0, square_low};
    wire [35:0] ab_full = square + {3'd0, ab_offset, 15'd0};
    wire [35:0] uc_full = square + {6'd0, u_d1, 15'd0};

    reg [16:0] pab;
    reg [15:0] puc;
    reg [14:0] u_d2;

    always @(posedge clk) begin
        pab  <= ab_full[31:15];
        puc  <= uc_full[30:15];
        u_d2 <= u_d1;
    end

    // Form the halves of u*pab and u*puc
    reg [24:0] up_low;
    reg [23:0] up_high;
    reg [23:0] uq_low;
    reg [22:0] uq_high;
    reg [16:0] pab_d3;
    reg [15:0] puc_d3;

    always @(posedge clk) begin
        up_low  <= pab * u_d2[7:0];
        up_high <= pab * u_d2[14:8];
        uq_low  <= puc * u_d2[7:0];
        uq_high <= puc * u_d2[14:8];
        pab_d3  <= pab;
        puc_d3  <= puc;
    end

    // Complete h1 and h2, rounding h2 up because it is negated
    wire [35:0] up_sum  = {4'd0, up_high, 8'd0} + {11'd0, up_low};
    wire [35:0] uq_sum  = {5'd0, uq_high, 8'd0} + {12'd0, uq_low};
    wire [35:0] h1_full = up_sum + {4'd0, pab_d3, 15'd0};
    wire [35:0] h2_full = {4'd0, puc_d3, 16'd0} - uq_sum + 36'd131071;
    wire [35:0] m3_full = uq_sum - {5'd0, puc_d3, 15'd0};

    reg [16:0] m0;
    reg [17:0] m3;
    reg [15:0] h1_d4;
    reg [15:0] h2_d4;

    always @(posedge clk) begin
        m0    <= up_sum[31:15];
        m3    <= m3_full[32:15];
        h1_d4 <= sat16(h1_full[35:17]);
        h2_d4 <= sat16(h2_full[35:17]);
    end

    // Multiply by 21845 as eight shifted terms, rounding h0 up because it is
    // negated. The constant multiplier is small enough for a single stage.
    wire [35:0] m0_ext  = {19'd0, m0};
    wire [35:0] m3_ext  = {{18{m3[17]}}, m3};
    wire [35:0] m0_mul  = (m0_ext << 14) + (m0_ext << 12) + (m0_ext << 10) + (m0_ext << 8)
                        + (m0_ext << 6) + (m0_ext << 4) + (m0_ext << 2) + m0_ext;
    wire [35:0] m3_mul  = (m3_ext << 14) + (m3_ext << 12) + (m3_ext << 10) + (m3_ext << 8)
                        + (m3_ext << 6) + (m3_ext << 4) + (m3_ext << 2) + m3_ext;
    wire [35:0] h0_full = 36'd262143 - m0_mul;

    always @(posedge clk) begin
        h0 <= sat16({h0_full[35], h0_full[35:18]});
        h1 <= h1_d4;
        h2 <= h2_d4;
        h3 <= sat16({m3_mul[35], m3_mul[35:18]});
    end

    wire unused_bits = ^{ab_full[35:32], ab_full[14:0], uc_full[35:31], uc_full[14:0],
                         up_sum[35:32], up_sum[14:0], h1_full[16:0], h2_full[16:0],
                         m3_full[35:33], m3_full[14:0], h0_full[17:0], m3_mul[17:0]};

endmodule
