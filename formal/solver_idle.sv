// Solver state and running flag

module solver_idle #(
    parameter LAGS = 3
) (
    (* gclk *)
    input  wire         step,
    input  wire         rst_n,
    input  wire         solve_start,
    input  wire [1:0]   sweeps_cfg,
    input  wire [63:0]  avg_rdata,
    input  wire [31:0]  tab0_rdata,
    input  wire [31:0]  tab1_rdata,
    input  wire [31:0]  tab2_rdata,
    input  wire [255:0] delta_all,
    input  wire         div_done,
    input  wire [15:0]  div_q,
    input  wire         lk_ready,
    input  wire         leak_stop
);

    // Run the core clock from the proof's own steps
    reg clk = 1'b0;
    reg started = 1'b0;

    wire [438:0] inputs = {rst_n, solve_start, sweeps_cfg, avg_rdata, tab0_rdata, tab1_rdata, tab2_rdata,
                           delta_all, div_done, div_q, lk_ready, leak_stop};
    reg  [438:0] inputs_last;

    always @(posedge step) begin
        clk <= !clk;
        started <= 1'b1;
        inputs_last <= inputs;
    end

    // Start in reset, and change inputs only as the clock rises, as flops do
    always @(*) begin
        if (!started)
            assume (!rst_n);
        if (started && !clk)
            assume (inputs == inputs_last);
    end

    solver #(
        .LAGS (LAGS)
    ) u_s (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .solve_start (solve_start),
        .sweeps_cfg  (sweeps_cfg),
        .avg_rdata   (avg_rdata),
        .tab0_rdata  (tab0_rdata),
        .tab1_rdata  (tab1_rdata),
        .tab2_rdata  (tab2_rdata),
        .delta_all   (delta_all),
        .div_done    (div_done),
        .div_q       (div_q),
        .lk_ready    (lk_ready),
        .leak_stop   (leak_stop)
    );

`ifndef WRONG_INVARIANT
    // The solver runs exactly when it is out of idle, and uses only the six
    // named states, so an open gate in idle means solve_start is high
    always @(*) begin
        assert (u_s.state <= 3'd5);
        assert (u_s.running == (u_s.state != 3'd0));
    end
`else
    // The solver never starts, which is false
    always @(*)
        assert (!u_s.running);
`endif

endmodule
