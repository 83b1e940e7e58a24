// Complex correlator accumulator

module corr_acc (
    input  wire        acc_clk,
    input  wire        dump_clk,
    input  wire        rst_n,
    input  wire        restart,
    input  wire        load,
    input  wire [11:0] sample_i,
    input  wire [11:0] sample_q,
    input  wire        chip_i,
    input  wire        chip_q,
    input  wire [23:0] next_i,
    input  wire [23:0] next_q,
    output reg  [23:0] dump_i,
    output reg  [23:0] dump_q
);

    reg [23:0] acc_i;
    reg [23:0] acc_q;

    // Select the rotated conjugate of the chip
    // A set chip bit negates, so the adder takes the inverted operand with a
    // carry in of one instead of a separate negation.
    wire        swap = chip_i ^ chip_q;
    wire [11:0] pick_i = swap ? sample_q : sample_i;
    wire [11:0] pick_q = swap ? sample_i : sample_q;
    wire [23:0] term_i = {{12{pick_i[11]}}, pick_i} ^ {24{chip_q}};
    wire [23:0] term_q = {{12{pick_q[11]}}, pick_q} ^ {24{chip_i}};

    // Restart from the first product of a segment
    wire [23:0] base_i = restart ? 24'd0 : acc_i;
    wire [23:0] base_q = restart ? 24'd0 : acc_q;

    always @(posedge acc_clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_i <= 24'd0;
            acc_q <= 24'd0;
        end else begin
            acc_i <= base_i + term_i + {23'd0, chip_q};
            acc_q <= base_q + term_q + {23'd0, chip_i};
        end
    end

    // Load the segment total or shift the chain
    always @(posedge dump_clk or negedge rst_n) begin
        if (!rst_n) begin
            dump_i <= 24'd0;
            dump_q <= 24'd0;
        end else if (load) begin
            dump_i <= acc_i;
            dump_q <= acc_q;
        end else begin
            dump_i <= next_i;
            dump_q <= next_q;
        end
    end

endmodule
