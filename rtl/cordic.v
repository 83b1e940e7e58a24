// Pipelined CORDIC, vectoring and rotation

module cordic (
    input  wire        clk,
    input  wire        rotate,
    input  wire [19:0] x_in,
    input  wire [19:0] y_in,
    input  wire [15:0] z_in,
    output wire [19:0] x_out,
    output wire [19:0] y_out,
    output wire [15:0] z_out
);

    localparam STAGES = 14;

    // Elementary angles, iteration 0 in the low bits
    localparam [16*STAGES-1:0] ATAN = {
        16'd1,    16'd3,    16'd5,    16'd10,
        16'd20,   16'd41,   16'd81,   16'd163,
        16'd326,  16'd651,  16'd1297, 16'd2555,
        16'd4836, 16'd8192
    };

    function [19:0] shift_right;
        input [19:0] value;
        input integer amount;
        reg signed [19:0] signed_value;
        begin
            signed_value = value;
            shift_right  = signed_value >>> amount;
        end
    endfunction

    // Stage s holds the vector after iteration s
    reg [20*STAGES-1:0] x_pipe;
    reg [20*STAGES-1:0] y_pipe;
    reg [16*STAGES-1:0] z_pipe;
    reg [STAGES-2:0]    rotate_pipe;

    // Fold the input into the right half plane and take iteration 0 in the
    // same cycle. Both results are sums of +-x_in and +-y_in, formed as one
    // three-input addition each, so the negation adds no adder of its own.
    wire y_zero     = (y_in == 20'd0);
    wire negate     = rotate ? (z_in[15] ^ z_in[14]) : x_in[19];
    wire y_folded   = negate ? (y_in[19] | y_zero) : !y_in[19];
    wire clockwise0 = rotate ? z_in[14] : y_folded;
    wire negate_y_x = negate ^ !clockwise0;
    wire negate_x_y = negate ^ clockwise0;

    wire [19:0] x_first = (x_in ^ {20{negate}}) + (y_in ^ {20{negate_y_x}})
                        + {19'd0, negate} + {19'd0, negate_y_x};
    wire [19:0] y_first = (y_in ^ {20{negate}}) + (x_in ^ {20{negate_x_y}})
                        + {19'd0, negate} + {19'd0, negate_x_y};
    wire [15:0] z_fold  = rotate ? (z_in ^ {negate, 15'd0}) : {negate, 15'd0};
    wire [15:0] z_first = clockwise0 ? z_fold + ATAN[15:0] : z_fold - ATAN[15:0];

    // Turn clockwise when Y is non-negative in vectoring, or when the
    // residual angle is negative in rotation
    reg [20*(STAGES-1)-1:0] x_next;
    reg [20*(STAGES-1)-1:0] y_next;
    reg [16*(STAGES-1)-1:0] z_next;
    reg [19:0]              x_cur;
    reg [19:0]              y_cur;
    reg [15:0]              z_cur;
    reg                     clockwise;
    integer                 s;

    always @(*) begin
        for (s = 1; s < STAGES; s = s + 1) begin
            x_cur     = x_pipe[20*(s-1) +: 20];
            y_cur     = y_pipe[20*(s-1) +: 20];
            z_cur     = z_pipe[16*(s-1) +: 16];
            clockwise = rotate_pipe[s-1] ? z_cur[15] : !y_cur[19];
            if (clockwise) begin
                x_next[20*(s-1) +: 20] = x_cur + shift_right(y_cur, s);
                y_next[20*(s-1) +: 20] = y_cur - shift_right(x_cur, s);
                z_next[16*(s-1) +: 16] = z_cur + ATAN[16*s +: 16];
            end else begin
                x_next[20*(s-1) +: 20] = x_cur - shift_right(y_cur, s);
                y_next[20*(s-1) +: 20] = y_cur + shift_right(x_cur, s);
                z_next[16*(s-1) +: 16] = z_cur - ATAN[16*s +: 16];
            end
        end
    end

    always @(posedge clk) begin
        rotate_pipe <= {rotate_pipe[STAGES-3:0], rotate};
        x_pipe      <= {x_next, x_first};
        y_pipe      <= {y_next, y_first};
        z_pipe      <= {z_next, z_first};
    end

    assign x_out = x_pipe[20*(STAGES-1) +: 20];
    assign y_out = y_pipe[20*(STAGES-1) +: 20];
    assign z_out = z_pipe[16*(STAGES-1) +: 16];

endmodule
