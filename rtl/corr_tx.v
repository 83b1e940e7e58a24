// Correction bus queue

module corr_tx (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        q_valid,
    output wire        q_ready,
    input  wire [3:0]  q_chain,
    input  wire [1:0]  q_word,
    input  wire [31:0] q_data,
    output reg         corr_valid,
    output reg  [3:0]  corr_chain,
    output reg  [1:0]  corr_word,
    output reg  [31:0] corr_data,
    input  wire        corr_ready
);

    localparam DEPTH = 4;

    reg [37:0] entry [0:DEPTH-1];
    reg [2:0]  write_ptr;
    reg [2:0]  read_ptr;

    wire empty = (write_ptr == read_ptr);
    wire full  = (write_ptr[1:0] == read_ptr[1:0]) & (write_ptr[2] != read_ptr[2]);
    wire push  = q_valid & !full;

    // Load the output stage when it is empty or being taken. A word that
    // finds the queue empty goes straight to the output stage.
    wire out_load = !corr_valid | corr_ready;
    wire pop      = out_load & !empty;
    wire bypass   = out_load & empty & push;
    wire store    = push & !bypass;

    assign q_ready = !full;

    // Gate the storage and the output stage
    // The entries load only on a push, and the pointers and output word move
    // only while a word waits in the queue or arrives.
    wire entry_clk;
    wire out_clk;

    clock_gate u_entry_gate (
        .clk     (clk),
        .enable  (push),
        .scan_en (scan_en),
        .gclk    (entry_clk)
    );

    clock_gate u_out_gate (
        .clk     (clk),
        .enable  (q_valid | !empty),
        .scan_en (scan_en),
        .gclk    (out_clk)
    );

    always @(posedge out_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= 3'd0;
            read_ptr  <= 3'd0;
        end else begin
            if (store)
                write_ptr <= write_ptr + 3'd1;
            if (pop)
                read_ptr <= read_ptr + 3'd1;
        end
    end

    always @(posedge entry_clk) begin
        if (store)
            entry[write_ptr[1:0]] <= {q_chain, q_word, q_data};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            corr_valid <= 1'b0;
        else if (out_load)
            corr_valid <= !empty | push;
    end

    always @(posedge out_clk or negedge rst_n) begin
        if (!rst_n) begin
            corr_chain <= 4'd0;
            corr_word  <= 2'd0;
            corr_data  <= 32'd0;
        end else if (out_load) begin
            // With the queue empty the gate opens only on q_valid, and an
            // empty queue is never full, so the else arm is always a push
            if (!empty)
                {corr_chain, corr_word, corr_data} <= entry[read_ptr[1:0]];
            else
                {corr_chain, corr_word, corr_data} <= {q_chain, q_word, q_data};
        end
    end

endmodule
