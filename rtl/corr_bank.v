// Correlator bank and dump chain

module corr_bank #(
    parameter LAGS = 3
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,
    input  wire [47:0]          group_i,
    input  wire [47:0]          group_q,
    input  wire [32*LAGS-1:0]   ref_word,
    input  wire                 acc_run,
    input  wire                 seg_start,
    input  wire                 seg_dump,
    input  wire                 seg_first,
    input  wire                 seg_straddle,
    input  wire                 dump_shift,
    output reg                  dump_event,
    output reg                  dump_first,
    output reg                  dump_straddle,
    output wire [23:0]          dump_i,
    output wire [23:0]          dump_q
);

    localparam GROUPS  = 4;
    localparam ENTRIES = 16 * LAGS;

    // Copy the controls once per group
    reg [GROUPS-1:0] run_group;
    reg [GROUPS-1:0] restart_group;
    reg [GROUPS-1:0] load_group;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_group     <= {GROUPS{1'b0}};
            restart_group <= {GROUPS{1'b0}};
            load_group    <= {GROUPS{1'b0}};
        end else begin
            run_group     <= {GROUPS{acc_run}};
            restart_group <= {GROUPS{seg_start}};
            load_group    <= {GROUPS{seg_start & seg_dump}};
        end
    end

    // Flag the loaded dump
    reg load_first;
    reg load_straddle;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_first    <= 1'b0;
            load_straddle <= 1'b0;
            dump_event    <= 1'b0;
            dump_first    <= 1'b0;
            dump_straddle <= 1'b0;
        end else begin
            load_first    <= seg_start & seg_dump & seg_first;
            load_straddle <= seg_start & seg_dump & seg_straddle;
            dump_event    <= load_group[0];
            dump_first    <= load_first;
            dump_straddle <= load_straddle;
        end
    end

    // Gate the accumulator and dump clocks per group
    wire [GROUPS-1:0] acc_clk;
    wire [GROUPS-1:0] dump_clk;

    genvar g;
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : gate
            clock_gate u_acc_gate (
                .clk     (clk),
                .enable  (run_group[g]),
                .scan_en (scan_en),
                .gclk    (acc_clk[g])
            );
            clock_gate u_dump_gate (
                .clk     (clk),
                .enable  (load_group[g] | dump_shift),
                .scan_en (scan_en),
                .gclk    (dump_clk[g])
            );
        end
    endgenerate

    // Accumulators in chain order, entry LAGS*k + l
    wire [24*ENTRIES-1:0] chain_i;
    wire [24*ENTRIES-1:0] chain_q;
    wire [24*ENTRIES-1:0] next_i = {24'd0, chain_i[24*ENTRIES-1:24]};
    wire [24*ENTRIES-1:0] next_q = {24'd0, chain_q[24*ENTRIES-1:24]};

    genvar k;
    genvar l;
    generate
        for (k = 0; k < 16; k = k + 1) begin : chain
            for (l = 0; l < LAGS; l = l + 1) begin : lag
                localparam E = LAGS * k + l;
                localparam G = k / 4;

                corr_acc u_acc (
                    .acc_clk  (acc_clk[G]),
                    .dump_clk (dump_clk[G]),
                    .rst_n    (rst_n),
                    .restart  (restart_group[G]),
                    .load     (load_group[G]),
                    .sample_i (group_i[12*G +: 12]),
                    .sample_q (group_q[12*G +: 12]),
                    .chip_i   (ref_word[32*l + 2*k]),
                    .chip_q   (ref_word[32*l + 2*k + 1]),
                    .next_i   (next_i[24*E +: 24]),
                    .next_q   (next_q[24*E +: 24]),
                    .dump_i   (chain_i[24*E +: 24]),
                    .dump_q   (chain_q[24*E +: 24])
                );
            end
        end
    endgenerate

    assign dump_i = chain_i[23:0];
    assign dump_q = chain_q[23:0];

endmodule
