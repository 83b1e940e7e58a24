// Sequence sets and swap control

module seq_store (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        enable,
    input  wire        swap_req,
    output reg         swap_pending,
    output reg         inj_set,
    output reg         cor_set,
    output reg         swap_now,
    input  wire        inj_last_chip,
    input  wire        inj_seg_end,
    input  wire        ref_seg_end,
    input  wire        seg_start,
    input  wire        inj_en,
    input  wire [7:0]  inj_addr,
    output wire [31:0] inj_rdata,
    input  wire        lag_en,
    input  wire [7:0]  lag_addr,
    input  wire        lag_set,
    output wire        lag_yield,
    output wire [31:0] lag_rdata,
    input  wire        seq_en,
    input  wire        seq_we,
    input  wire [7:0]  seq_addr,
    input  wire [31:0] seq_wdata,
    output wire [31:0] seq_rdata
);

    // Swap state
    // A pending swap is committed when the injector enters its last chip, so
    // that the reference reads, which can run up to two cycles ahead of the
    // injector's boundary, see the same decision.
    reg run;
    reg target;
    reg committed;
    reg cor_moved;

    wire running = enable & run;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run          <= 1'b0;
            swap_pending <= 1'b0;
            inj_set      <= 1'b0;
            cor_set      <= 1'b0;
            swap_now     <= 1'b0;
            target       <= 1'b0;
            committed    <= 1'b0;
            cor_moved    <= 1'b0;
        end else begin
            run      <= enable;
            swap_now <= 1'b0;
            if (!swap_pending) begin
                if (swap_req & running) begin
                    swap_pending <= 1'b1;
                    target       <= ~cor_set;
                end else if (swap_req) begin
                    inj_set  <= ~cor_set;
                    cor_set  <= ~cor_set;
                    swap_now <= 1'b1;
                end
            end else if (!enable) begin
                inj_set      <= target;
                cor_set      <= target;
                swap_now     <= 1'b1;
                swap_pending <= 1'b0;
                committed    <= 1'b0;
                cor_moved    <= 1'b0;
            end else begin
                if (inj_last_chip) begin
                    committed <= 1'b1;
                end
                if (committed & inj_seg_end) begin
                    inj_set <= target;
                end
                if (committed & ref_seg_end) begin
                    cor_set   <= target;
                    cor_moved <= 1'b1;
                end
                if (cor_moved & seg_start) begin
                    swap_pending <= 1'b0;
                    committed    <= 1'b0;
                    cor_moved    <= 1'b0;
                end
            end
        end
    end

    // Share the two macros
    // The injector keeps its slot, the reference read retries a cycle later,
    // and the register port reaches only the set neither reader uses.
    wire free_set = ~cor_set;

    assign lag_yield = lag_en & inj_en & (lag_set == inj_set);

    wire a_inj = inj_en & ~inj_set;
    wire b_inj = inj_en & inj_set;
    wire a_lag = lag_en & ~lag_set & ~a_inj;
    wire b_lag = lag_en & lag_set & ~b_inj;
    wire a_reg = seq_en & ~free_set & ~a_inj & ~a_lag;
    wire b_reg = seq_en & free_set & ~b_inj & ~b_lag;

    wire       a_en   = a_inj | a_lag | a_reg;
    wire       b_en   = b_inj | b_lag | b_reg;
    wire       a_we   = a_reg & seq_we;
    wire       b_we   = b_reg & seq_we;
    wire [7:0] a_addr = a_inj ? inj_addr : (a_lag ? lag_addr : seq_addr);
    wire [7:0] b_addr = b_inj ? inj_addr : (b_lag ? lag_addr : seq_addr);

    wire [31:0] a_rdata;
    wire [31:0] b_rdata;

    sram_256x32 u_seq_a (
        .clk   (clk),
        .scan_en (scan_en),
        .en    (a_en),
        .we    (a_we),
        .addr  (a_addr),
        .wdata (seq_wdata),
        .rdata (a_rdata)
    );

    sram_256x32 u_seq_b (
        .clk   (clk),
        .scan_en (scan_en),
        .en    (b_en),
        .we    (b_we),
        .addr  (b_addr),
        .wdata (seq_wdata),
        .rdata (b_rdata)
    );

    // Steer read data by the set each read went to
    reg [1:0] inj_from;
    reg [1:0] lag_from;
    reg [1:0] reg_from;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            inj_from <= 2'b00;
            lag_from <= 2'b00;
            reg_from <= 2'b00;
        end else begin
            inj_from <= {inj_from[0], inj_set};
            lag_from <= {lag_from[0], lag_set};
            reg_from <= {reg_from[0], free_set};
        end
    end

    assign inj_rdata = inj_from[1] ? b_rdata : a_rdata;
    assign lag_rdata = lag_from[1] ? b_rdata : a_rdata;
    assign seq_rdata = reg_from[1] ? b_rdata : a_rdata;

endmodule
