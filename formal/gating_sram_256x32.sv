// Memory wrapper sram_256x32 against release 1.0

module gating_sram_256x32 (
    (* gclk *)
    input  wire          step,
    input  wire          en,
    input  wire          we,
    input  wire [7:0]    addr,
    input  wire [31:0]   wdata
);

    // Run the clock from the proof's own steps
    reg clk = 1'b0;
    reg started = 1'b0;

    wire [41:0] inputs = {en, we, addr, wdata};
    reg  [41:0] inputs_last;

    always @(posedge step) begin
        clk <= !clk;
        started <= 1'b1;
        inputs_last <= inputs;
    end

    // Change inputs only as the clock rises
    always @(*)
        if (started && !clk)
            assume (inputs == inputs_last);

    wire [31:0] rdata_old;
    wire [31:0] rdata_new;

    sram_256x32_r10 u_old (
        .clk   (clk),
        .en    (en),
        .we    (we),
        .addr  (addr),
        .wdata (wdata),
        .rdata (rdata_old)
    );

    sram_256x32 u_new (
        .clk     (clk),
        .scan_en (1'b0),
        .en      (en),
        .we      (we),
        .addr    (addr),
        .wdata   (wdata),
        .rdata   (rdata_new)
    );

    // Power up both macros alike
    always @(*)
        if (!started) begin
            assume (u_old.u_macro.memory == u_new.u_macro.memory);
            assume (u_old.u_macro.A_DOUT == u_new.u_macro.A_DOUT);
        end

    // Track the first read through to rdata
    // Before it, rdata of release 1.0 holds the macro's power-up output and
    // the new rdata its own power-up value, both unknown in simulation.
    reg read_seen = 1'b0;
    reg primed = 1'b0;

    always @(posedge clk) begin
        if (en & !we)
            read_seen <= 1'b1;
        primed <= read_seen;
    end

    // Every output once defined, in every step
    always @(*)
        if (primed)
            assert (rdata_new == rdata_old);

    // Help the induction: the macros match, read_done marks a read on the
    // last edge (the first read included), and release 1.0's rdata equals
    // the macro output after an edge that took no read
    // The negative task leaves these out, so that it fails on an output.
`ifndef WRONG_ENABLE
    reg read_last;

    always @(posedge clk)
        read_last <= en & !we;

    always @(*) begin
        if (!started)
            assert (!clk && !read_seen && !primed);
        assert (u_old.u_macro.memory == u_new.u_macro.memory);
        assert (u_old.u_macro.A_DOUT == u_new.u_macro.A_DOUT);
        if (started)
            assert (u_new.read_done == read_last);
        if (read_seen && !primed)
            assert (u_new.read_done);
        if (primed && !u_new.read_done)
            assert (rdata_old == u_old.dout);
    end
`else
    // Drop the enable when a write follows a read
    (* keep *)
    wire wrong_enable = u_new.read_done & !we;
`endif

endmodule
