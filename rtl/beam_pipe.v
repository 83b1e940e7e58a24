// Beam bus pass-through

module beam_pipe (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [263:0] beam_in,
    output wire [263:0] beam_out
);

    reg [263:0] beam_west_q;
    reg [263:0] beam_east_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beam_west_q <= 264'd0;
            beam_east_q <= 264'd0;
        end else begin
            beam_west_q <= beam_in;
            beam_east_q <= beam_west_q;
        end
    end

    assign beam_out = beam_east_q;

endmodule
