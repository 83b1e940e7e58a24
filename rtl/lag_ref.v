// Early, prompt and late reference words

module lag_ref #(
    parameter LAGS = 3
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,
    input  wire                 enable,
    input  wire [7:0]           loop_delay,
    input  wire                 cor_set,
    output reg                  lag_en,
    output reg  [7:0]           lag_addr,
    output reg                  lag_set,
    input  wire                 lag_yield,
    input  wire [31:0]          lag_rdata,
    output reg                  ref_seg_end,
    output reg                  seg_start,
    output reg                  seg_dump,
    output reg                  seg_first,
    output reg                  seg_straddle,
    output reg                  acc_run,
    output wire [32*LAGS-1:0]   ref_word
);

    reg        run;
    reg [10:0] count;

    wire start = enable & ~run;
    wire going = enable & run;

    // Count eight cycles ahead of the accumulators
    // count is n + 8 while the accumulators add sample n, and sample n is on
    // the sum pins two cycles earlier. Starting the count at 2 - LOOP_DELAY
    // puts sample 0 on the pins LOOP_DELAY cycles after chip 0 reaches the
    // chip bus, which happens five cycles after the injector starts.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run   <= 1'b0;
            count <= 11'd0;
        end else begin
            run <= enable;
            if (start) begin
                count <= 11'd2 - {3'd0, loop_delay};
            end else if (going) begin
                count <= count + 11'd1;
            end
        end
    end

    // Request the next early word once per chip
    // Word c serves the early lag from sample 8c-4 and is read at count
    // 8c-2. The read yields to the injector for at most one cycle.
    wire grant = lag_en & ~lag_yield;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lag_en  <= 1'b0;
            lag_set <= 1'b0;
        end else if (!going) begin
            lag_en <= 1'b0;
        end else if (count[2:0] == 3'd6) begin
            lag_en  <= 1'b1;
            lag_set <= cor_set;
        end else if (grant) begin
            lag_en <= 1'b0;
        end
    end

    // Catch the word two cycles after the grant
    reg        granted;
    reg        returned;
    reg [31:0] fetched;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            granted  <= 1'b0;
            returned <= 1'b0;
        end else begin
            granted  <= grant;
            returned <= granted;
        end
    end

    // Clock the address and the fetched word only on their loads
    wire fetch_clk;

    clock_gate u_fetch_gate (
        .clk     (clk),
        .enable  (returned | (going & (count[2:0] == 3'd6))),
        .scan_en (scan_en),
        .gclk    (fetch_clk)
    );

    always @(posedge fetch_clk) begin
        if (going & (count[2:0] == 3'd6)) begin
            lag_addr <= count[10:3] + 8'd1;
        end
    end

    always @(posedge fetch_clk) begin
        if (returned) begin
            fetched <= lag_rdata;
        end
    end

    // Step the reference words
    // Early loads at count 8c+3, prompt follows early four samples later and
    // late follows prompt four samples after that.
    reg [31:0] early;
    reg [31:0] prompt;
    reg [31:0] late;
    wire       word_clk;

    clock_gate u_word_gate (
        .clk     (clk),
        .enable  (going & (count[1:0] == 2'd3)),
        .scan_en (scan_en),
        .gclk    (word_clk)
    );

    always @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
            early  <= 32'd0;
            prompt <= 32'd0;
            late   <= 32'd0;
        end else begin
            if (count[2:0] == 3'd3) begin
                early <= fetched;
                late  <= prompt;
            end
            if (count[2:0] == 3'd7) begin
                prompt <= early;
            end
        end
    end

    generate
        if (LAGS == 3) begin : three
            assign ref_word = {late, prompt, early};
        end else begin : two
            assign ref_word = {late, early};
        end
    endgenerate

    // Mark segment boundaries
    reg started;
    reg dumped;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_seg_end <= 1'b0;
            seg_start   <= 1'b0;
            seg_dump    <= 1'b0;
            acc_run     <= 1'b0;
            started     <= 1'b0;
            dumped      <= 1'b0;
        end else begin
            ref_seg_end <= going & (count == 11'd2046);
            seg_start   <= going & (count == 11'd6);
            seg_dump    <= going & (count == 11'd6) & started;
            acc_run     <= going & (acc_run | (count == 11'd6));
            if (start) begin
                started <= 1'b0;
                dumped  <= 1'b0;
            end else if (going & (count == 11'd6)) begin
                started <= 1'b1;
                dumped  <= started;
            end
        end
    end

    // Track set changes for the straddle flag
    // A change seen before a boundary applies to the dump after it, because
    // the dump at that boundary closes the last segment of the old set.
    reg set_seen;
    reg set_changed;
    reg straddle_next;

    wire set_moved = set_changed | (cor_set != set_seen);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            set_seen      <= 1'b0;
            set_changed   <= 1'b0;
            straddle_next <= 1'b0;
            seg_first     <= 1'b0;
            seg_straddle  <= 1'b0;
        end else begin
            set_seen <= cor_set;
            if (going & (count == 11'd6)) begin
                seg_first    <= ~dumped;
                seg_straddle <= straddle_next;
                set_changed  <= 1'b0;
                if (started) begin
                    straddle_next <= set_moved;
                end else begin
                    straddle_next <= straddle_next | set_moved;
                end
            end else if (cor_set != set_seen) begin
                set_changed <= 1'b1;
            end
        end
    end

endmodule
