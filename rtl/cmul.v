// Pipelined complex multiplier

module cmul #(
    parameter AW = 18,
    parameter BW = 18
) (
    input  wire                 clk,
    input  wire signed [AW-1:0] a_i,
    input  wire signed [AW-1:0] a_q,
    input  wire signed [BW-1:0] b_i,
    input  wire signed [BW-1:0] b_q,
    output reg  signed [AW+BW:0] p_i,
    output reg  signed [AW+BW:0] p_q
);

    localparam LW = BW / 2;
    localparam HW = BW - LW;
    localparam PW = AW + BW + 1;

    // Split b so each stage carries half of every product.
    wire signed [LW:0]   b_i_low  = {1'b0, b_i[LW-1:0]};
    wire signed [LW:0]   b_q_low  = {1'b0, b_q[LW-1:0]};
    wire signed [HW-1:0] b_i_high = b_i[BW-1:LW];
    wire signed [HW-1:0] b_q_high = b_q[BW-1:LW];

    reg signed [AW+LW:0]   ii_low;
    reg signed [AW+LW:0]   qq_low;
    reg signed [AW+LW:0]   iq_low;
    reg signed [AW+LW:0]   qi_low;
    reg signed [AW+HW-1:0] ii_high;
    reg signed [AW+HW-1:0] qq_high;
    reg signed [AW+HW-1:0] iq_high;
    reg signed [AW+HW-1:0] qi_high;

    // Form partial products
    always @(posedge clk) begin
        ii_low  <= a_i * b_i_low;
        qq_low  <= a_q * b_q_low;
        iq_low  <= a_i * b_q_low;
        qi_low  <= a_q * b_i_low;
        ii_high <= a_i * b_i_high;
        qq_high <= a_q * b_q_high;
        iq_high <= a_i * b_q_high;
        qi_high <= a_q * b_i_high;
    end

    wire signed [PW-1:0] ii_high_w = {{(PW-AW-HW){ii_high[AW+HW-1]}}, ii_high};
    wire signed [PW-1:0] qq_high_w = {{(PW-AW-HW){qq_high[AW+HW-1]}}, qq_high};
    wire signed [PW-1:0] iq_high_w = {{(PW-AW-HW){iq_high[AW+HW-1]}}, iq_high};
    wire signed [PW-1:0] qi_high_w = {{(PW-AW-HW){qi_high[AW+HW-1]}}, qi_high};
    wire signed [PW-1:0] ii_low_w  = {{(PW-AW-LW-1){ii_low[AW+LW]}}, ii_low};
    wire signed [PW-1:0] qq_low_w  = {{(PW-AW-LW-1){qq_low[AW+LW]}}, qq_low};
    wire signed [PW-1:0] iq_low_w  = {{(PW-AW-LW-1){iq_low[AW+LW]}}, iq_low};
    wire signed [PW-1:0] qi_low_w  = {{(PW-AW-LW-1){qi_low[AW+LW]}}, qi_low};
    wire signed [PW-1:0] re_high   = ii_high_w - qq_high_w;
    wire signed [PW-1:0] im_high   = iq_high_w + qi_high_w;
    wire signed [PW-1:0] re_low    = ii_low_w - qq_low_w;
    wire signed [PW-1:0] im_low    = iq_low_w + qi_low_w;

    // Combine the halves
    always @(posedge clk) begin
        p_i <= (re_high <<< LW) + re_low;
        p_q <= (im_high <<< LW) + im_low;
    end

endmodule
