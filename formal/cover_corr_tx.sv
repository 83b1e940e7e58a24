// Correction bus queue of release 1.1 against the one with an unconditional push

module cover_corr_tx (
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

    corr_tx_r11 u_old (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (1'b0),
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

`ifndef WRONG_ENABLE
    // Help the induction: every register and gate latch matches
    always @(*) begin
        assert (u_new.write_ptr == u_old.write_ptr && u_new.read_ptr == u_old.read_ptr);
        assert (u_new.entry[0] == u_old.entry[0] && u_new.entry[1] == u_old.entry[1]);
        assert (u_new.entry[2] == u_old.entry[2] && u_new.entry[3] == u_old.entry[3]);
        assert (u_new.u_entry_gate.u_cell.open == u_old.u_entry_gate.u_cell.open);
        assert (u_new.u_out_gate.u_cell.open == u_old.u_out_gate.u_cell.open);
    end
`endif

`ifdef WRONG_ENABLE
    // The output stage's gate also opened while the queue is empty and idle,
    // for the task that must fail
    wire out_enable_wrong = q_valid | !u_new.empty | corr_ready;
`endif

endmodule
