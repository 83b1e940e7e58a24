// Register port of release 1.0 against the gated one

module gating_reg_port (
    (* gclk *)
    input  wire        step,
    input  wire        rst_n,
    input  wire        rst_core_n,
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [11:0] reg_addr,
    input  wire [31:0] reg_wdata,
    input  wire        ack_sync,
    input  wire [31:0] ack_rdata
);

    // Run the register clock from the proof's own steps
    reg clk = 1'b0;
    reg started = 1'b0;

    wire [80:0] inputs = {rst_n, rst_core_n, reg_req, reg_we, reg_addr, reg_wdata, ack_sync, ack_rdata};
    reg  [80:0] inputs_last;

    always @(posedge step) begin
        clk <= !clk;
        started <= 1'b1;
        inputs_last <= inputs;
    end

    // Start in reset, and change inputs only as the clock rises, as flops do
    // Keep the core out of reset once started: release 1.0 cleared the
    // acknowledge on a core reset at once, the current port at the next edge.
    always @(*) begin
        if (!started)
            assume (!rst_n);
        if (started && !clk)
            assume (inputs == inputs_last);
        if (started)
            assume (rst_core_n);
    end

    wire        ack_a;
    wire [31:0] rdata_a;
    wire        req_a;
    wire        we_a;
    wire [11:0] addr_a;
    wire [31:0] wdata_a;

    reg_port_r10 u_a (
        .clk        (clk),
        .rst_n      (rst_n),
        .rst_core_n (rst_core_n),
        .reg_req    (reg_req),
        .reg_we     (reg_we),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (ack_a),
        .reg_rdata  (rdata_a),
        .req        (req_a),
        .req_we     (we_a),
        .req_addr   (addr_a),
        .req_wdata  (wdata_a),
        .ack_sync   (ack_sync),
        .ack_rdata  (ack_rdata)
    );

    wire        ack_b;
    wire [31:0] rdata_b;
    wire        req_b;
    wire        we_b;
    wire [11:0] addr_b;
    wire [31:0] wdata_b;

    reg_port u_b (
        .clk        (clk),
        .rst_n      (rst_n),
        .rst_core_n (rst_core_n),
        .scan_en    (1'b0),
        .reg_req    (reg_req),
        .reg_we     (reg_we),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (ack_b),
        .reg_rdata  (rdata_b),
        .req        (req_b),
        .req_we     (we_b),
        .req_addr   (addr_b),
        .req_wdata  (wdata_b),
        .ack_sync   (ack_sync),
        .ack_rdata  (ack_rdata)
    );

    // Every output, in every step
    always @(*)
        assert ({ack_a, rdata_a, req_a, we_a, addr_a, wdata_a} == {ack_b, rdata_b, req_b, we_b, addr_b, wdata_b});

`ifndef WRONG_ENABLE
    // Help the induction: the control registers match
    always @(*) begin
        assert (u_a.ack_seen == u_b.ack_seen && u_a.ack_fresh == u_b.ack_fresh && u_a.ack_held == u_b.ack_held);
        assert (u_a.settle == u_b.settle);
    end
`endif

`ifdef WRONG_ENABLE
    // Enables that miss the loads of a read, for the tasks that must fail
    wire field_enable_wrong = u_b.start & reg_we;
    wire rdata_enable_wrong = u_b.finish & !u_a.req_we;
`endif

endmodule
