// Correction bus queue against release 1.0

module gating_corr_tx (
    (* gclk *)
    input  wire        step,
    input  wire        rst_n,
    input  wire        q_valid,
    input  wire [3:0]  q_chain,
    input  wire [1:0]  q_word,
    input  wire [31:0] q_data,
    input  wire        corr_ready
);

    // Run the clock from the proof's own steps
    reg clk = 1'b0;
    reg started = 1'b0;

    wire [40:0] inputs = {rst_n, q_valid, q_chain, q_word, q_data, corr_ready};
    reg  [40:0] inputs_last;

    always @(posedge step) begin
        clk <= !clk;
        started <= 1'b1;
        inputs_last <= inputs;
    end

    // Start in reset, and change inputs only as the clock rises
    always @(*) begin
        if (!started)
            assume (!rst_n);
        if (started && !clk)
            assume (inputs == inputs_last);
    end

    wire        ready_old;
    wire        valid_old;
    wire [3:0]  chain_old;
    wire [1:0]  word_old;
    wire [31:0] data_old;

    corr_tx_r10 u_old (
        .clk        (clk),
        .rst_n      (rst_n),
        .q_valid    (q_valid),
        .q_ready    (ready_old),
        .q_chain    (q_chain),
        .q_word     (q_word),
        .q_data     (q_data),
        .corr_valid (valid_old),
        .corr_chain (chain_old),
        .corr_word  (word_old),
        .corr_data  (data_old),
        .corr_ready (corr_ready)
    );

    wire        ready_new;
    wire        valid_new;
    wire [3:0]  chain_new;
    wire [1:0]  word_new;
    wire [31:0] data_new;

    corr_tx u_new (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (1'b0),
        .q_valid    (q_valid),
        .q_ready    (ready_new),
        .q_chain    (q_chain),
        .q_word     (q_word),
        .q_data     (q_data),
        .corr_valid (valid_new),
        .corr_chain (chain_new),
        .corr_word  (word_new),
        .corr_data  (data_new),
        .corr_ready (corr_ready)
    );

    // Every output, in every step
    always @(*)
        assert ({ready_new, valid_new, chain_new, word_new, data_new} ==
                {ready_old, valid_old, chain_old, word_old, data_old});

    // Help the induction: the pointers match, and so does every entry
    // between them (the others are never read and start unknown)
    // The negative task leaves these out, so that it fails on an output.
`ifndef WRONG_ENABLE
    wire [2:0] count = u_old.write_ptr - u_old.read_ptr;

    always @(*) begin
        assert (u_new.write_ptr == u_old.write_ptr && u_new.read_ptr == u_old.read_ptr);
        assert (count <= 3'd4);
        if (count > 3'd0)
            assert (u_new.entry[u_old.read_ptr[1:0]] == u_old.entry[u_old.read_ptr[1:0]]);
        if (count > 3'd1)
            assert (u_new.entry[u_old.read_ptr[1:0] + 2'd1] == u_old.entry[u_old.read_ptr[1:0] + 2'd1]);
        if (count > 3'd2)
            assert (u_new.entry[u_old.read_ptr[1:0] + 2'd2] == u_old.entry[u_old.read_ptr[1:0] + 2'd2]);
        if (count > 3'd3)
            assert (u_new.entry[u_old.read_ptr[1:0] + 2'd3] == u_old.entry[u_old.read_ptr[1:0] + 2'd3]);
    end
`else
    // Drop the push that finds the output stage taken
    (* keep *)
    wire wrong_enable = u_new.push & !(u_new.corr_valid & !corr_ready);
`endif

endmodule
