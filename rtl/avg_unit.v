// Segment average unit

module avg_unit #(
    parameter LAGS = 3
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        avg_start,
    output reg         avg_done,
    input  wire        clear_loaded,
    input  wire [3:0]  avg_shift_cfg,
    input  wire [23:0] dump_i,
    input  wire [23:0] dump_q,
    output reg         dump_shift,
    output reg         avg_en,
    output reg         avg_we,
    output reg  [5:0]  avg_addr,
    output reg  [63:0] avg_wdata,
    input  wire [63:0] avg_rdata
);

    localparam [5:0] LAG_COUNT  = LAGS[5:0];
    localparam [1:0] LAST_LAG   = LAG_COUNT[1:0] - 2'd1;
    localparam [5:0] ENTRIES    = {LAG_COUNT[1:0], 4'd0};
    localparam [5:0] LAST_ENTRY = ENTRIES - 6'd1;

    wire gclk;

    reg        active;
    reg        toggle;
    reg [5:0]  entry;
    reg [3:0]  chain;
    reg [1:0]  lag;
    reg [3:0]  shift;
    reg [15:0] loaded;

    reg [5:1]  valid;
    reg [5:0]  addr_pipe [1:5];
    reg [3:0]  chain_pipe [1:5];
    reg [5:1]  last_lag;
    reg [5:1]  last_entry;

    reg signed [32:0] diff_i;
    reg signed [32:0] diff_q;
    reg signed [31:0] old_i;
    reg signed [31:0] old_q;
    reg signed [32:0] step_i;
    reg signed [32:0] step_q;
    reg signed [31:0] base_i;
    reg signed [31:0] base_q;

    wire issue = active & ~toggle & (entry != ENTRIES);

    // Gate the unit's clock outside the average phase
    clock_gate u_gate (
        .clk     (clk),
        .enable  (avg_start | active),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    // Walk the entries, one read every other cycle
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            toggle <= 1'b0;
            entry  <= 6'd0;
            chain  <= 4'd0;
            lag    <= 2'd0;
            shift  <= 4'd0;
        end else if (avg_start) begin
            active <= 1'b1;
            toggle <= 1'b0;
            entry  <= 6'd0;
            chain  <= 4'd0;
            lag    <= 2'd0;
            shift  <= avg_shift_cfg;
        end else begin
            toggle <= ~toggle;
            if (issue) begin
                entry <= entry + 6'd1;
                if (lag == LAST_LAG) begin
                    lag   <= 2'd0;
                    chain <= chain + 4'd1;
                end else begin
                    lag <= lag + 2'd1;
                end
            end
            if (avg_done) begin
                active <= 1'b0;
            end
        end
    end

    // Track each access down the pipeline
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            valid      <= 5'd0;
            last_lag   <= 5'd0;
            last_entry <= 5'd0;
            dump_shift <= 1'b0;
            avg_done   <= 1'b0;
        end else begin
            valid      <= {valid[4:1], issue};
            last_lag   <= {last_lag[4:1], lag == LAST_LAG};
            last_entry <= {last_entry[4:1], entry == LAST_ENTRY};
            dump_shift <= valid[2];
            avg_done   <= valid[5] & last_entry[5];
        end
    end

    always @(posedge gclk) begin
        addr_pipe[1]  <= entry;
        chain_pipe[1] <= chain;
        addr_pipe[2]  <= addr_pipe[1];
        chain_pipe[2] <= chain_pipe[1];
        addr_pipe[3]  <= addr_pipe[2];
        chain_pipe[3] <= chain_pipe[2];
        addr_pipe[4]  <= addr_pipe[3];
        chain_pipe[4] <= chain_pipe[3];
        addr_pipe[5]  <= addr_pipe[4];
        chain_pipe[5] <= chain_pipe[4];
    end

    // Difference of the scaled dump and the old average
    always @(posedge gclk) begin
        diff_i <= {dump_i[23], dump_i, 8'd0} - {avg_rdata[31], avg_rdata[31:0]};
        diff_q <= {dump_q[23], dump_q, 8'd0} - {avg_rdata[63], avg_rdata[63:32]};
        old_i  <= avg_rdata[31:0];
        old_q  <= avg_rdata[63:32];
    end

    // Weight the difference, or take it whole on a load
    always @(posedge gclk) begin
        if (loaded[chain_pipe[4]]) begin
            step_i <= diff_i >>> shift;
            step_q <= diff_q >>> shift;
        end else begin
            step_i <= diff_i;
            step_q <= diff_q;
        end
        base_i <= old_i;
        base_q <= old_q;
    end

    // The new average always fits in 32 bits, so the step's sign bit is spare
    wire unused_bits = step_i[32] ^ step_q[32];

    // Drive the macro
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            avg_en <= 1'b0;
        end else begin
            avg_en <= valid[5] | issue;
        end
    end

    always @(posedge gclk) begin
        if (valid[5]) begin
            avg_we       <= 1'b1;
            avg_addr     <= addr_pipe[5];
            avg_wdata    <= {base_q + step_q[31:0], base_i + step_i[31:0]};
        end else begin
            avg_we   <= 1'b0;
            avg_addr <= entry;
        end
    end

    // Loaded bits follow every clear, even outside the phase
    wire loaded_clk;

    clock_gate u_loaded_gate (
        .clk     (clk),
        .enable  (clear_loaded | (valid[5] & last_lag[5])),
        .scan_en (scan_en),
        .gclk    (loaded_clk)
    );

    always @(posedge loaded_clk or negedge rst_n) begin
        if (!rst_n) begin
            loaded <= 16'd0;
        end else if (clear_loaded) begin
            loaded <= 16'd0;
        end else begin
            loaded[chain_pipe[5]] <= 1'b1;
        end
    end

endmodule
