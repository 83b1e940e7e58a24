// Register port synchronisers

module reg_cdc (
    input  wire clk_core,
    input  wire rst_core_n,
    input  wire clk_reg,
    input  wire rst_reg_n,
    input  wire rst_core_reg_n,

    input  wire req,
    output wire core_req,

    input  wire core_ack,
    output wire ack_sync
);

    // Clear the acknowledge path on either reset
    wire ack_rst_n = rst_reg_n & rst_core_reg_n;

    // Bring the request level to clk_core
    sync_2ff u_req_sync (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (req),
        .q     (core_req)
    );

    // Bring the acknowledge level to clk_reg
    sync_2ff u_ack_sync (
        .clk   (clk_reg),
        .rst_n (ack_rst_n),
        .d     (core_ack),
        .q     (ack_sync)
    );

endmodule
