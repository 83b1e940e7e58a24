// Register port, clk_reg side

module reg_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        rst_core_n,
    input  wire        scan_en,

    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [11:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output reg  [31:0] reg_rdata,

    output reg         req,
    output reg         req_we,
    output reg  [11:0] req_addr,
    output reg  [31:0] req_wdata,
    input  wire        ack_sync,
    input  wire [31:0] ack_rdata
);

    // Cycles to wait after a dropped request before the next one starts. An
    // acknowledge the core raised just before it saw the request fall takes
    // up to four clk_reg cycles to clear, and must not complete the next access.
    localparam [2:0] SETTLE_CYCLES = 3'd6;

    reg       ack_seen;
    reg       ack_fresh;
    reg       ack_held;
    reg [2:0] settle;

    // Sample the acknowledge once more
    // Only rst_reg_n clears this flop. A core reset clears the synchroniser at
    // any moment, and this stage gives that change a full cycle to settle
    // before the release, the capture and reg_ack all act on it.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_seen <= 1'b0;
        end else begin
            ack_seen <= ack_sync;
        end
    end

    wire start = reg_req & !req & !reg_ack & !ack_seen & (settle == 3'd0);
    wire finish = req & reg_req & ack_seen;
    wire abandon = req & !reg_req;
    wire released = !reg_req & !ack_seen;

    // Run the handshake
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req <= 1'b0;
            settle <= 3'd0;
        end else begin
            if (start) begin
                req <= 1'b1;
            end else if (finish | abandon) begin
                req <= 1'b0;
            end

            if (abandon) begin
                settle <= SETTLE_CYCLES;
            end else if (settle != 3'd0) begin
                settle <= settle - 3'd1;
            end
        end
    end

    // Acknowledge the host
    // Both flops change at clk_reg edges alone, so that a core reset never
    // moves reg_ack between edges. An acknowledge that a core reset meets is
    // held up by the second flop until the host releases the request. At an
    // edge that finds the core in reset the port does not acknowledge, and
    // it repeats the access once the core is back.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_fresh <= 1'b0;
        end else if (!rst_core_n) begin
            ack_fresh <= 1'b0;
        end else if (finish) begin
            ack_fresh <= 1'b1;
        end else if (released) begin
            ack_fresh <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_held <= 1'b0;
        end else if (released) begin
            ack_held <= 1'b0;
        end else if (ack_fresh) begin
            ack_held <= 1'b1;
        end
    end

    assign reg_ack = ack_fresh | ack_held;

    // Gate the field and read data clocks
    wire field_clk;
    wire rdata_clk;

    clock_gate u_field_gate (
        .clk     (clk),
        .enable  (start),
        .scan_en (scan_en),
        .gclk    (field_clk)
    );

    clock_gate u_rdata_gate (
        .clk     (clk),
        .enable  (finish),
        .scan_en (scan_en),
        .gclk    (rdata_clk)
    );

    // Hold the access fields for the core
    always @(posedge field_clk) begin
        req_we <= reg_we;
        req_addr <= reg_addr;
        req_wdata <= reg_wdata;
    end

    // Capture read data
    always @(posedge rdata_clk) begin
        reg_rdata <= ack_rdata;
    end

endmodule
