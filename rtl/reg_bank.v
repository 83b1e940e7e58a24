// Register bank and memory access, clk_core side

module reg_bank #(
    parameter LAGS = 3
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        core_req,
    input  wire        req_we,
    input  wire [11:0] req_addr,
    input  wire [31:0] req_wdata,
    output reg         core_ack,
    output reg  [31:0] core_rdata,

    output reg         enable,
    output reg         hold,
    output reg  [1:0]  sweeps_cfg,
    output reg  [3:0]  avg_shift_cfg,
    output reg  [3:0]  loop_shift_cfg,
    output reg  [7:0]  loop_delay,
    output reg  [15:0] a_ref,
    output reg  [15:0] a_min,
    output reg         swap_req,

    input  wire        swap_pending,
    input  wire        inj_set,
    input  wire        cor_set,
    input  wire [1:0]  phase,
    input  wire        dropped_event,
    input  wire        weak_event,

    output wire        seq_en,
    output wire        seq_we,
    output wire [7:0]  seq_addr,
    output wire [31:0] seq_wdata,
    input  wire [31:0] seq_rdata,

    output wire        rt_en,
    output wire        rt_we,
    output reg  [1:0]  rt_sel,
    output wire [7:0]  rt_addr,
    output wire [31:0] rt_wdata,
    input  wire        tab_taken,
    input  wire [31:0] tab0_rdata,
    input  wire [31:0] tab1_rdata,
    input  wire [31:0] tab2_rdata,

    output wire        ra_en,
    output wire [5:0]  ra_addr,
    input  wire        avg_taken,
    input  wire [63:0] avg_rdata,

    output wire        rr_en,
    output wire [5:0]  rr_addr,
    input  wire        res_taken,
    input  wire [63:0] rs_rdata
);

    localparam [2:0] STATE_IDLE  = 3'd0;
    localparam [2:0] STATE_MEM   = 3'd1;
    localparam [2:0] STATE_READ1 = 3'd2;
    localparam [2:0] STATE_READ2 = 3'd3;
    localparam [2:0] STATE_DONE  = 3'd4;

    localparam [1:0] KIND_SEQ = 2'd0;
    localparam [1:0] KIND_TAB = 2'd1;
    localparam [1:0] KIND_AVG = 2'd2;
    localparam [1:0] KIND_RES = 2'd3;

    reg  [2:0]  state;
    reg  [1:0]  kind;
    reg         mem_en;
    reg         mem_we;
    reg         mem_high;
    reg  [7:0]  mem_addr;
    reg  [31:0] mem_wdata;
    reg  [7:0]  dropped_count;
    reg  [7:0]  weak_count;

    // Decode the address
    wire is_seq = (req_addr[11:8] == 4'h0);
    wire is_tab = (req_addr[11:10] == 2'b00) & (req_addr[9:8] != 2'b00);
    wire is_avg = (req_addr[11:7] == 5'b01000);
    wire is_res = (req_addr[11:7] == 5'b01001);
    wire is_ctrl = (req_addr == 12'h800);
    wire is_aref = (req_addr == 12'h801);
    wire is_amin = (req_addr == 12'h802);
    wire is_status = (req_addr == 12'h803);
    wire is_mem = is_seq | is_tab | ((is_avg | is_res) & !req_we);

    // Hold back sequence accesses and a second swap until the swap completes
    wire swap_write = is_ctrl & req_we & req_wdata[2];
    wire blocked = (is_seq | swap_write) & swap_pending;

    wire start = (state == STATE_IDLE) & core_req & !blocked;
    wire reg_write = start & req_we;
    wire write_ctrl = reg_write & is_ctrl;
    wire write_aref = reg_write & is_aref;
    wire write_amin = reg_write & is_amin;
    wire write_status = reg_write & is_status;

    // Select the register read value
    reg [31:0] reg_value;
    always @(*) begin
        case (req_addr)
            12'h800: reg_value = {8'd0, loop_delay, loop_shift_cfg, avg_shift_cfg, 2'd0, sweeps_cfg, 1'b0, swap_pending, hold, enable};
            12'h801: reg_value = {16'd0, a_ref};
            12'h802: reg_value = {16'd0, a_min};
            12'h803: reg_value = {8'd0, weak_count, dropped_count, 2'd0, phase, 1'b0, swap_pending, cor_set, inj_set};
            12'h804: reg_value = {20'd0, LAGS[3:0], 8'd1};
            default: reg_value = 32'd0;
        endcase
    end

    // Pick the memory read data
    reg [31:0] mem_value;
    always @(*) begin
        case (kind)
            KIND_SEQ: mem_value = seq_rdata;
            KIND_TAB: begin
                case (rt_sel)
                    2'd0: mem_value = tab0_rdata;
                    2'd1: mem_value = tab1_rdata;
                    default: mem_value = tab2_rdata;
                endcase
            end
            KIND_AVG: mem_value = mem_high ? avg_rdata[63:32] : avg_rdata[31:0];
            default: mem_value = mem_high ? rs_rdata[63:32] : rs_rdata[31:0];
        endcase
    end

    wire mem_taken = (kind == KIND_SEQ) |
                     ((kind == KIND_TAB) & tab_taken) |
                     ((kind == KIND_AVG) & avg_taken) |
                     ((kind == KIND_RES) & res_taken);

    // Run the access
    // An access is dropped as soon as the request falls, unless its memory
    // cycle has already been taken; such a read runs out without an acknowledge.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            core_ack <= 1'b0;
            mem_en <= 1'b0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (start) begin
                        if (is_mem) begin
                            mem_en <= 1'b1;
                            state <= STATE_MEM;
                        end else begin
                            core_ack <= 1'b1;
                            state <= STATE_DONE;
                        end
                    end
                end
                STATE_MEM: begin
                    if (!core_req) begin
                        mem_en <= 1'b0;
                        state <= STATE_IDLE;
                    end else if (mem_taken) begin
                        mem_en <= 1'b0;
                        if (mem_we) begin
                            core_ack <= 1'b1;
                            state <= STATE_DONE;
                        end else begin
                            state <= STATE_READ1;
                        end
                    end
                end
                STATE_READ1: begin
                    if (!core_req) begin
                        state <= STATE_IDLE;
                    end else begin
                        state <= STATE_READ2;
                    end
                end
                STATE_READ2: begin
                    if (!core_req) begin
                        state <= STATE_IDLE;
                    end else begin
                        core_ack <= 1'b1;
                        state <= STATE_DONE;
                    end
                end
                default: begin
                    if (!core_req) begin
                        core_ack <= 1'b0;
                        state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    // Gate the access and read data clocks
    wire load_reg = start & !is_mem;
    wire load_mem = (state == STATE_READ2) & core_req;
    wire access_clk;
    wire rdata_clk;

    clock_gate u_cg_access (
        .clk     (clk),
        .enable  (start),
        .scan_en (scan_en),
        .gclk    (access_clk)
    );

    clock_gate u_cg_rdata (
        .clk     (clk),
        .enable  (load_reg | load_mem),
        .scan_en (scan_en),
        .gclk    (rdata_clk)
    );

    // Latch the memory access fields
    always @(posedge access_clk or negedge rst_n) begin
        if (!rst_n) begin
            kind <= KIND_SEQ;
            rt_sel <= 2'd0;
        end else begin
            if (is_seq) begin
                kind <= KIND_SEQ;
            end else if (is_tab) begin
                kind <= KIND_TAB;
            end else if (is_avg) begin
                kind <= KIND_AVG;
            end else begin
                kind <= KIND_RES;
            end
            rt_sel <= req_addr[9:8] - 2'd1;
        end
    end

    always @(posedge access_clk) begin
        mem_we <= req_we;
        mem_high <= req_addr[0];
        mem_wdata <= req_wdata;
        if (is_avg | is_res) begin
            mem_addr <= {2'b00, req_addr[6:1]};
        end else begin
            mem_addr <= req_addr[7:0];
        end
    end

    // Load the read data for the clk_reg side
    always @(posedge rdata_clk) begin
        if (load_reg) begin
            core_rdata <= reg_value;
        end else begin
            core_rdata <= mem_value;
        end
    end

    // Drive the memory ports
    wire mem_active = mem_en & core_req;

    assign seq_en = mem_active & (kind == KIND_SEQ);
    assign seq_we = mem_we;
    assign seq_addr = mem_addr;
    assign seq_wdata = mem_wdata;

    assign rt_en = mem_active & (kind == KIND_TAB);
    assign rt_we = mem_we;
    assign rt_addr = mem_addr;
    assign rt_wdata = mem_wdata;

    assign ra_en = mem_active & (kind == KIND_AVG);
    assign ra_addr = mem_addr[5:0];

    assign rr_en = mem_active & (kind == KIND_RES);
    assign rr_addr = mem_addr[5:0];

    // Gate the configuration clocks
    wire ctrl_clk;
    wire aref_clk;
    wire amin_clk;

    clock_gate u_cg_ctrl (
        .clk     (clk),
        .enable  (write_ctrl),
        .scan_en (scan_en),
        .gclk    (ctrl_clk)
    );

    clock_gate u_cg_aref (
        .clk     (clk),
        .enable  (write_aref),
        .scan_en (scan_en),
        .gclk    (aref_clk)
    );

    clock_gate u_cg_amin (
        .clk     (clk),
        .enable  (write_amin),
        .scan_en (scan_en),
        .gclk    (amin_clk)
    );

    // CTRL
    // A write with SWAP set always sets HOLD as well.
    always @(posedge ctrl_clk or negedge rst_n) begin
        if (!rst_n) begin
            enable <= 1'b0;
            hold <= 1'b0;
            sweeps_cfg <= 2'd2;
            avg_shift_cfg <= 4'd4;
            loop_shift_cfg <= 4'd2;
            loop_delay <= 8'd0;
        end else begin
            enable <= req_wdata[0];
            hold <= req_wdata[1] | req_wdata[2];
            sweeps_cfg <= req_wdata[5:4];
            avg_shift_cfg <= req_wdata[11:8];
            loop_shift_cfg <= req_wdata[15:12];
            loop_delay <= req_wdata[23:16];
        end
    end

    // A_REF
    always @(posedge aref_clk or negedge rst_n) begin
        if (!rst_n) begin
            a_ref <= 16'h1000;
        end else begin
            a_ref <= req_wdata[15:0];
        end
    end

    // A_MIN
    always @(posedge amin_clk or negedge rst_n) begin
        if (!rst_n) begin
            a_min <= 16'h0040;
        end else begin
            a_min <= req_wdata[15:0];
        end
    end

    // Pulse the swap request
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            swap_req <= 1'b0;
        end else begin
            swap_req <= write_ctrl & req_wdata[2];
        end
    end

    // Count dropped dumps and weak chains
    // A STATUS write clears both counters and wins over an increment.
    wire count_clk;

    clock_gate u_cg_count (
        .clk     (clk),
        .enable  (write_status | dropped_event | weak_event),
        .scan_en (scan_en),
        .gclk    (count_clk)
    );

    always @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            dropped_count <= 8'd0;
            weak_count <= 8'd0;
        end else if (write_status) begin
            dropped_count <= 8'd0;
            weak_count <= 8'd0;
        end else begin
            if (dropped_event & (dropped_count != 8'hff)) begin
                dropped_count <= dropped_count + 8'd1;
            end
            if (weak_event & (weak_count != 8'hff)) begin
                weak_count <= weak_count + 8'd1;
            end
        end
    end

endmodule
