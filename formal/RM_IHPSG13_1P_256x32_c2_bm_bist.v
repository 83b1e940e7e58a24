// 256 x 32 single-port macro for proofs

module RM_IHPSG13_1P_256x32_c2_bm_bist (
    input  wire          A_CLK,
    input  wire          A_MEN,
    input  wire          A_WEN,
    input  wire          A_REN,
    input  wire [7:0]    A_ADDR,
    input  wire [31:0]   A_DIN,
    input  wire          A_DLY,
    output reg  [31:0]   A_DOUT,
    input  wire [31:0]   A_BM,
    input  wire          A_BIST_CLK,
    input  wire          A_BIST_EN,
    input  wire          A_BIST_MEN,
    input  wire          A_BIST_WEN,
    input  wire          A_BIST_REN,
    input  wire [7:0]    A_BIST_ADDR,
    input  wire [31:0]   A_BIST_DIN,
    input  wire [31:0]   A_BIST_BM
);

    // Hold the array as one vector so that a proof can compare two copies
    // A proof with several macros can define MACRO_ADDRESS_BITS to keep
    // fewer words, decoded from the low address bits.
`ifdef MACRO_ADDRESS_BITS
    localparam ADDRESS_BITS = `MACRO_ADDRESS_BITS;
`else
    localparam ADDRESS_BITS = 8;
`endif

    reg [32*(2**ADDRESS_BITS)-1:0] memory;

    wire [ADDRESS_BITS-1:0] word = A_ADDR[ADDRESS_BITS-1:0];
    wire [31:0] stored = memory[word * 32 +: 32];
    wire [31:0] merged = (stored & ~A_BM) | (A_DIN & A_BM);

    // Write under the bit mask, read, or write through with both enables
    // Nothing happens with A_MEN low, whatever A_WEN and A_REN are.
    always @(posedge A_CLK) begin
        if (A_MEN & A_WEN) begin
            memory[word * 32 +: 32] <= merged;
            if (A_REN)
                A_DOUT <= merged;
        end else if (A_MEN & A_REN) begin
            A_DOUT <= stored;
        end
    end

    // Check that the wrappers keep the test port off
    always @(*)
        assert (!A_BIST_EN);

endmodule
