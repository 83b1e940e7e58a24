// Chip bus injector

module injector (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        enable,
    output reg         inj_en,
    output reg  [7:0]  inj_addr,
    input  wire [31:0] inj_rdata,
    output reg         inj_last_chip,
    output reg         inj_seg_end,
    output reg  [31:0] chip_data
);

    reg        run;
    reg [10:0] count;

    wire start = enable & ~run;
    wire going = enable & run;

    // Count cycles within the segment
    // The read of chip c is presented while count is 8c, so its word reaches
    // the pins while count runs from 8c+4 to 8c+11.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run   <= 1'b0;
            count <= 11'd0;
        end else begin
            run <= enable;
            if (start) begin
                count <= 11'd0;
            end else if (going) begin
                count <= count + 11'd1;
            end
        end
    end

    // Issue one read per chip
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            inj_en <= 1'b0;
        end else begin
            inj_en <= start | (going & (count[2:0] == 3'd7));
        end
    end

    // Clock the address and the carried word only on their loads
    // The address also loads on the first idle cycle after a run, when
    // count can stop at 8c+7. The word matters only in the cycle before
    // chip_data takes it.
    wire fetch_clk;

    clock_gate u_fetch_gate (
        .clk     (clk),
        .enable  (start | (run & (count[2:0] == 3'd7)) | (going & (count[2:0] == 3'd2))),
        .scan_en (scan_en),
        .gclk    (fetch_clk)
    );

    always @(posedge fetch_clk) begin
        if (start) begin
            inj_addr <= 8'd0;
        end else if (count[2:0] == 3'd7) begin
            inj_addr <= count[10:3] + 8'd1;
        end
    end

    // Mark the swap points
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            inj_last_chip <= 1'b0;
            inj_seg_end   <= 1'b0;
        end else begin
            inj_last_chip <= going & (count == 11'd2039);
            inj_seg_end   <= going & (count == 11'd2046);
        end
    end

    // Carry the word towards the north edge
    reg [31:0] word;

    always @(posedge fetch_clk) begin
        word <= inj_rdata;
    end

    // Drive the chip bus
    // The bus is cleared on the first idle cycle after a run and stays clear
    // while run is low, so the clock can stop there.
    wire chip_clk;

    clock_gate u_chip_gate (
        .clk     (clk),
        .enable  (run & (~enable | (count[2:0] == 3'd3))),
        .scan_en (scan_en),
        .gclk    (chip_clk)
    );

    always @(posedge chip_clk or negedge rst_n) begin
        if (!rst_n) begin
            chip_data <= 32'd0;
        end else if (!going) begin
            chip_data <= 32'd0;
        end else begin
            // While going, the gate opens only at count 8c+3
            chip_data <= word;
        end
    end

endmodule
