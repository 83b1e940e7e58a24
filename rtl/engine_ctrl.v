// Engine phase control

module engine_ctrl (
    input  wire       clk,
    input  wire       rst_n,

    input  wire       dump_event,
    input  wire       dump_first,
    input  wire       dump_straddle,
    input  wire       swap_now,

    input  wire       enable,
    input  wire       hold,

    output reg        avg_start,
    input  wire       avg_done,
    output reg        solve_start,
    input  wire       solve_done,
    input  wire       result_done,

    input  wire       sv_avg_busy,
    input  wire       sv_tab_free,
    input  wire       sv_tab_done,
    input  wire       tab_req,
    input  wire       tab_req_we,
    input  wire       rs_busy,
    input  wire       rs_wait,

    output reg  [1:0] phase,
    output reg        clear_loaded,
    output reg        dropped_event,

    output wire       leak_stop,

    output wire       grant_avg,
    output wire       grant_tab,
    output wire       grant_res
);

    localparam [1:0] PHASE_IDLE    = 2'd0;
    localparam [1:0] PHASE_AVERAGE = 2'd1;
    localparam [1:0] PHASE_SOLVE   = 2'd2;
    localparam [1:0] PHASE_RESULT  = 2'd3;

    wire idle = (phase == PHASE_IDLE);
    wire dump_usable = dump_event & idle & !dump_first & !dump_straddle;

    // Step the phase
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= PHASE_IDLE;
        end else begin
            case (phase)
                PHASE_IDLE: begin
                    if (dump_usable) begin
                        phase <= PHASE_AVERAGE;
                    end
                end
                PHASE_AVERAGE: begin
                    if (avg_done) begin
                        if (enable & !hold) begin
                            phase <= PHASE_SOLVE;
                        end else begin
                            phase <= PHASE_IDLE;
                        end
                    end
                end
                PHASE_SOLVE: begin
                    if (solve_done) begin
                        phase <= PHASE_RESULT;
                    end
                end
                default: begin
                    if (result_done) begin
                        phase <= PHASE_IDLE;
                    end
                end
            endcase
        end
    end

    // Issue start pulses and dump outcomes
    // A straddling dump clears the loaded bits even while the engine is busy,
    // because the next dump is the first one wholly of the new set.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            avg_start <= 1'b0;
            solve_start <= 1'b0;
            clear_loaded <= 1'b0;
            dropped_event <= 1'b0;
        end else begin
            avg_start <= dump_usable;
            solve_start <= (phase == PHASE_AVERAGE) & avg_done & enable & !hold;
            clear_loaded <= swap_now | (dump_event & dump_straddle);
            dropped_event <= dump_event & !idle;
        end
    end

    // Grant the memories to the register port
    assign grant_avg = idle | ((phase == PHASE_RESULT) & !sv_avg_busy & rs_wait);
    assign grant_tab = idle | (phase == PHASE_AVERAGE) | ((phase == PHASE_RESULT) & (tab_req_we ? sv_tab_done : sv_tab_free));

    // End the leakage pass for a table write while the queue refuses words
    // Its remaining chains would otherwise be read with the new word, and the
    // write would wait for as long as corr_ready stays low.
    assign leak_stop = tab_req & tab_req_we & rs_wait;
    assign grant_res = (phase != PHASE_RESULT) | (!rs_busy & rs_wait);

endmodule
