// Single-port 256 x 32 SRAM

module sram_256x32 (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        en,
    input  wire        we,
    input  wire [7:0]  addr,
    input  wire [31:0] wdata,
    output reg  [31:0] rdata
);

    wire [31:0] dout;

    // Drive the access pins only with the macro enabled
    // A_REN high with A_MEN low still costs the macro clock energy, although
    // the macro takes no access.
    wire read  = en & ~we;
    wire write = en & we;

    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (en),
        .A_WEN       (write),
        .A_REN       (read),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0)
    );

    // Open the capture register's clock only after a read
    // The macro output moves on a read edge alone (A_REN is low on writes),
    // so rdata takes the new word on the next edge and holds otherwise.
    reg  read_done;
    wire rdata_clk;

    always @(posedge clk) begin
        read_done <= read;
    end

    clock_gate u_rdata_gate (
        .clk     (clk),
        .enable  (read_done),
        .scan_en (scan_en),
        .gclk    (rdata_clk)
    );

    // Capture read data beside the macro's pins; the macro's clock-to-output
    // leaves no room for logic ahead of this register.
    always @(posedge rdata_clk) begin
        rdata <= dout;
    end

endmodule
