// Correction bus queue

module corr_tx (
    input  wire        clk,
    input  wire        rst_n,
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

    always @(posedge clk or negedge rst_n) begin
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

    always @(posedge clk) begin
        if (store)
            entry[write_ptr[1:0]] <= {q_chain, q_word, q_data};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            corr_valid <= 1'b0;
            corr_chain <= 4'd0;
            corr_word  <= 2'd0;
            corr_data  <= 32'd0;
        end else if (out_load) begin
            corr_valid <= !empty | push;
            if (!empty)
                {corr_chain, corr_word, corr_data} <= entry[read_ptr[1:0]];
            else if (push)
                {corr_chain, corr_word, corr_data} <= {q_chain, q_word, q_data};
        end
    end

endmodule
