// Chip bus injector of release 1.1 against the one with an unconditional bus load

module cover_injector (
    (* gclk *)
    input  wire        step,
    input  wire        rst_n,
    input  wire        enable,
    input  wire [31:0] inj_rdata
);

    // Run the clock from the proof's own steps
    reg clk = 1'b0;
    reg started = 1'b0;

    wire [33:0] inputs = {rst_n, enable, inj_rdata};
    reg  [33:0] inputs_last;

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

    wire [42:0] out_old;
    wire [42:0] out_new;

    injector_r11 u_old (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .enable        (enable),
        .inj_en        (out_old[0]),
        .inj_addr      (out_old[8:1]),
        .inj_rdata     (inj_rdata),
        .inj_last_chip (out_old[9]),
        .inj_seg_end   (out_old[10]),
        .chip_data     (out_old[42:11])
    );

    injector u_new (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .enable        (enable),
        .inj_en        (out_new[0]),
        .inj_addr      (out_new[8:1]),
        .inj_rdata     (inj_rdata),
        .inj_last_chip (out_new[9]),
        .inj_seg_end   (out_new[10]),
        .chip_data     (out_new[42:11])
    );

    // Power up the registers without reset alike
    always @(*)
        if (!started)
            assume (u_new.inj_addr == u_old.inj_addr && u_new.word == u_old.word);

    // Every output, in every step
    always @(*)
        assert (out_new == out_old);

    // Help the induction: every register and gate latch matches
    // The negative task leaves these out, so that it fails on an output.
`ifndef WRONG_ENABLE
    always @(*) begin
        assert (u_new.run == u_old.run && u_new.count == u_old.count);
        assert (u_new.inj_en == u_old.inj_en && u_new.inj_addr == u_old.inj_addr);
        assert (u_new.inj_last_chip == u_old.inj_last_chip && u_new.inj_seg_end == u_old.inj_seg_end);
        assert (u_new.chip_data == u_old.chip_data && u_new.word == u_old.word);
        assert (u_new.u_fetch_gate.u_cell.open == u_old.u_fetch_gate.u_cell.open);
        assert (u_new.u_chip_gate.u_cell.open == u_old.u_chip_gate.u_cell.open);
    end
`else
    // Open the bus gate at every count of a run
    (* keep *)
    wire wrong_enable = u_new.run;
`endif

endmodule
