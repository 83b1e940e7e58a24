// Coupled sum input registers

module sample_in (
    input  wire        clk,
    input  wire [11:0] sum_i,
    input  wire [11:0] sum_q,
    output reg  [47:0] group_i,
    output reg  [47:0] group_q
);

    // Capture the pins at the west edge
    reg [11:0] west_i;
    reg [11:0] west_q;

    always @(posedge clk) begin
        west_i <= sum_i;
        west_q <= sum_q;
    end

    // Copy once per accumulator group
    always @(posedge clk) begin
        group_i <= {4{west_i}};
        group_q <= {4{west_q}};
    end

endmodule
