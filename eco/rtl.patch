diff -ruN base/rtl/avg_unit.v new/rtl/avg_unit.v
--- base/rtl/avg_unit.v	2026-12-26 13:14:00.557821244 +0000
+++ new/rtl/avg_unit.v	2026-12-26 13:14:00.563298298 +0000
@@ -3,21 +3,26 @@
 module avg_unit #(
     parameter LAGS = 3
 ) (
-    input  wire        clk,
-    input  wire        rst_n,
-    input  wire        scan_en,
-    input  wire        avg_start,
-    output reg         avg_done,
-    input  wire        clear_loaded,
-    input  wire [3:0]  avg_shift_cfg,
-    input  wire [23:0] dump_i,
-    input  wire [23:0] dump_q,
-    output reg         dump_shift,
-    output reg         avg_en,
-    output reg         avg_we,
-    output reg  [5:0]  avg_addr,
-    output reg  [63:0] avg_wdata,
-    input  wire [63:0] avg_rdata
+    input  wire         clk,
+    input  wire         rst_n,
+    input  wire         scan_en,
+    input  wire         avg_start,
+    output reg          avg_done,
+    input  wire         clear_loaded,
+    input  wire         clear_first,
+    input  wire [3:0]   avg_shift_cfg,
+    input  wire [399:0] thresholds,
+    input  wire [3:0]   reload_cfg,
+    output wire [127:0] withheld,
+    output reg  [7:0]   reload_count,
+    input  wire [23:0]  dump_i,
+    input  wire [23:0]  dump_q,
+    output reg          dump_shift,
+    output reg          avg_en,
+    output reg          avg_we,
+    output reg  [5:0]   avg_addr,
+    output reg  [63:0]  avg_wdata,
+    input  wire [63:0]  avg_rdata
 );
 
     localparam [5:0] LAG_COUNT  = LAGS[5:0];
@@ -25,7 +30,15 @@
     localparam [5:0] ENTRIES    = {LAG_COUNT[1:0], 4'd0};
     localparam [5:0] LAST_ENTRY = ENTRIES - 6'd1;
 
+    // Stage at which a chain's last entry sits in the cycle of its decision,
+    // LAGS - 2 entries behind the entry that completes the prompt
+    localparam DECIDE = 10 - 2 * LAGS;
+
+    // The prompt difference has one bit more when it is the sum of two lags
+    localparam DEVIATION_BITS = (LAGS == 2) ? 26 : 25;
+
     wire gclk;
+    wire pipe_clk;
 
     reg        active;
     reg        toggle;
@@ -34,21 +47,32 @@
     reg [1:0]  lag;
     reg [3:0]  shift;
     reg [15:0] loaded;
-
-    reg [5:1]  valid;
-    reg [5:0]  addr_pipe [1:5];
-    reg [3:0]  chain_pipe [1:5];
-    reg [5:1]  last_lag;
-    reg [5:1]  last_entry;
+    wire [63:0] consecutive;
+    reg        held_loaded;
+    reg        held_first;
+    reg        withhold;
+
+    reg [9:1]  valid;
+    reg [5:0]  addr_pipe [1:9];
+    reg [3:0]  chain_pipe [1:9];
+    reg [9:1]  last_lag;
+    reg [9:1]  last_entry;
 
     reg signed [32:0] diff_i;
     reg signed [32:0] diff_q;
     reg signed [31:0] old_i;
     reg signed [31:0] old_q;
-    reg signed [32:0] step_i;
-    reg signed [32:0] step_q;
+    reg signed [32:0] delta_i;
+    reg signed [32:0] delta_q;
     reg signed [31:0] base_i;
     reg signed [31:0] base_q;
+    reg signed [31:0] mean_i;
+    reg signed [31:0] mean_q;
+
+    reg signed [DEVIATION_BITS-1:0] deviation_i;
+    reg signed [DEVIATION_BITS-1:0] deviation_q;
+    reg        [24:0]               extent_i;
+    reg        [24:0]               extent_q;
 
     wire issue = active & ~toggle & (entry != ENTRIES);
 
@@ -60,6 +84,16 @@
         .gclk    (gclk)
     );
 
+    // Move the data pipeline in the even cycles of the phase only
+    // One entry arrives every other cycle, so each data stage holds its entry
+    // for two cycles and four stages carry it from the read to its write.
+    clock_gate u_pipe_gate (
+        .clk     (clk),
+        .enable  (active & toggle),
+        .scan_en (scan_en),
+        .gclk    (pipe_clk)
+    );
+
     // Walk the entries, one read every other cycle
     always @(posedge gclk or negedge rst_n) begin
         if (!rst_n) begin
@@ -96,17 +130,17 @@
     // Track each access down the pipeline
     always @(posedge gclk or negedge rst_n) begin
         if (!rst_n) begin
-            valid      <= 5'd0;
-            last_lag   <= 5'd0;
-            last_entry <= 5'd0;
+            valid      <= 9'd0;
+            last_lag   <= 9'd0;
+            last_entry <= 9'd0;
             dump_shift <= 1'b0;
             avg_done   <= 1'b0;
         end else begin
-            valid      <= {valid[4:1], issue};
-            last_lag   <= {last_lag[4:1], lag == LAST_LAG};
-            last_entry <= {last_entry[4:1], entry == LAST_ENTRY};
+            valid      <= {valid[8:1], issue};
+            last_lag   <= {last_lag[8:1], lag == LAST_LAG};
+            last_entry <= {last_entry[8:1], entry == LAST_ENTRY};
             dump_shift <= valid[2];
-            avg_done   <= valid[5] & last_entry[5];
+            avg_done   <= valid[9] & last_entry[9];
         end
     end
 
@@ -121,58 +155,176 @@
         chain_pipe[4] <= chain_pipe[3];
         addr_pipe[5]  <= addr_pipe[4];
         chain_pipe[5] <= chain_pipe[4];
+        addr_pipe[6]  <= addr_pipe[5];
+        chain_pipe[6] <= chain_pipe[5];
+        addr_pipe[7]  <= addr_pipe[6];
+        chain_pipe[7] <= chain_pipe[6];
+        addr_pipe[8]  <= addr_pipe[7];
+        chain_pipe[8] <= chain_pipe[7];
+        addr_pipe[9]  <= addr_pipe[8];
+        chain_pipe[9] <= chain_pipe[8];
     end
 
     // Difference of the scaled dump and the old average
-    always @(posedge gclk) begin
+    always @(posedge pipe_clk) begin
         diff_i <= {dump_i[23], dump_i, 8'd0} - {avg_rdata[31], avg_rdata[31:0]};
         diff_q <= {dump_q[23], dump_q, 8'd0} - {avg_rdata[63], avg_rdata[63:32]};
         old_i  <= avg_rdata[31:0];
         old_q  <= avg_rdata[63:32];
     end
 
+    // Hold the difference whole while the gate decides
+    always @(posedge pipe_clk) begin
+        delta_i <= diff_i;
+        delta_q <= diff_q;
+        base_i  <= old_i;
+        base_q  <= old_q;
+    end
+
     // Weight the difference, or take it whole on a load
-    always @(posedge gclk) begin
-        if (loaded[chain_pipe[4]]) begin
-            step_i <= diff_i >>> shift;
-            step_q <= diff_q >>> shift;
-        end else begin
-            step_i <= diff_i;
-            step_q <= diff_q;
-        end
-        base_i <= old_i;
-        base_q <= old_q;
+    wire signed [32:0] step_i = loaded[chain_pipe[7]] ? (delta_i >>> shift) : delta_i;
+    wire signed [32:0] step_q = loaded[chain_pipe[7]] ? (delta_q >>> shift) : delta_q;
+
+    always @(posedge pipe_clk) begin
+        mean_i <= base_i + step_i[31:0];
+        mean_q <= base_q + step_q[31:0];
     end
 
     // The new average always fits in 32 bits, so the step's sign bit is spare
     wire unused_bits = step_i[32] ^ step_q[32];
 
+    // Prompt difference of the chain
+    // With LAGS = 2 the early difference waits in delta while the late one is in diff.
+    wire signed [DEVIATION_BITS+7:0] prompt_i;
+    wire signed [DEVIATION_BITS+7:0] prompt_q;
+
+    generate
+        if (LAGS == 2) begin : sum_lags
+            assign prompt_i = {delta_i[32], delta_i} + {diff_i[32], diff_i};
+            assign prompt_q = {delta_q[32], delta_q} + {diff_q[32], diff_q};
+        end else begin : one_lag
+            assign prompt_i = diff_i;
+            assign prompt_q = diff_q;
+        end
+    endgenerate
+
+    // The bits below the dump's LSB only round the deviation down
+    wire unused_fraction = ^{prompt_i[7:0], prompt_q[7:0]};
+
+    always @(posedge gclk) begin
+        deviation_i <= prompt_i[DEVIATION_BITS+7:8];
+        deviation_q <= prompt_q[DEVIATION_BITS+7:8];
+    end
+
+    // Take the size of each component
+    // The deviation stays within 2**24 in size, so 25 bits hold it.
+    always @(posedge gclk) begin
+        extent_i <= deviation_i[DEVIATION_BITS-1] ? -deviation_i[24:0] : deviation_i[24:0];
+        extent_q <= deviation_q[DEVIATION_BITS-1] ? -deviation_q[24:0] : deviation_q[24:0];
+    end
+
+    // Select the chain's threshold
+    // Chain fields are selected in loops throughout, because a part-select
+    // at a variable offset reaches the mutation simulation in a form that
+    // it evaluates wrongly.
+    reg [24:0] threshold;
+    integer    t;
+    always @(*) begin
+        threshold = 25'd0;
+        for (t = 0; t < 16; t = t + 1) begin
+            if (chain_pipe[DECIDE] == t) begin
+                threshold = thresholds[25*t +: 25];
+            end
+        end
+    end
+
+    // Compare both alpha-max-beta-min sums with the chain's threshold
+    wire [25:0] sum_iq = {1'b0, extent_i} + {3'd0, extent_q[24:2]} + {4'd0, extent_q[24:3]};
+    wire [25:0] sum_qi = {1'b0, extent_q} + {3'd0, extent_i[24:2]} + {4'd0, extent_i[24:3]};
+    wire        outlier = (sum_iq > {1'b0, threshold}) | (sum_qi > {1'b0, threshold});
+    wire        decide = valid[DECIDE] & last_lag[DECIDE];
+
+    always @(posedge gclk or negedge rst_n) begin
+        if (!rst_n) begin
+            withhold <= 1'b0;
+        end else if (decide) begin
+            withhold <= loaded[chain_pipe[DECIDE]] & outlier;
+        end
+    end
+
     // Drive the macro
+    // A withheld chain's write slots leave the macro idle.
     always @(posedge gclk or negedge rst_n) begin
         if (!rst_n) begin
             avg_en <= 1'b0;
         end else begin
-            avg_en <= valid[5] | issue;
+            avg_en <= (valid[9] & !withhold) | issue;
         end
     end
 
     always @(posedge gclk) begin
-        if (valid[5]) begin
-            avg_we       <= 1'b1;
-            avg_addr     <= addr_pipe[5];
-            avg_wdata    <= {base_q + step_q[31:0], base_i + step_i[31:0]};
+        if (valid[9]) begin
+            avg_we   <= 1'b1;
+            avg_addr <= addr_pipe[9];
         end else begin
             avg_we   <= 1'b0;
             avg_addr <= entry;
         end
     end
 
+    always @(posedge pipe_clk) begin
+        avg_wdata <= {mean_q, mean_i};
+    end
+
+    // Update the chain's state in its last write slot
+    wire       slot_end = valid[9] & last_lag[9];
+    reg  [3:0] consecutive_now;
+    integer    c;
+    always @(*) begin
+        consecutive_now = 4'd0;
+        for (c = 0; c < 16; c = c + 1) begin
+            if (chain_pipe[9] == c) begin
+                consecutive_now = consecutive[4*c +: 4];
+            end
+        end
+    end
+    wire [3:0] consecutive_next = (consecutive_now == 4'd15) ? 4'd15 : consecutive_now + 4'd1;
+    wire       reload = (reload_cfg != 4'd0) & (consecutive_next >= reload_cfg);
+    wire       count_withheld = slot_end & withhold;
+
+    // Hold a clear that comes during the phase until the phase has ended
+    // The phase's decisions and counts then rest on the loaded bits it
+    // started with, and the clear lands over its updates.
+    wire running = avg_start | active;
+    wire apply_loaded = (clear_loaded | held_loaded) & !running;
+    wire apply_first = (clear_first | held_first) & !running;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            held_loaded <= 1'b0;
+            held_first  <= 1'b0;
+        end else begin
+            held_loaded <= (clear_loaded | held_loaded) & running;
+            held_first  <= (clear_first | held_first) & running;
+        end
+    end
+
+    // The first dump after ENABLE rises spares chains at the reset threshold
+    wire [15:0] gated;
+
+    genvar k;
+    generate
+        for (k = 0; k < 16; k = k + 1) begin : gate_on
+            assign gated[k] = (thresholds[25*k +: 25] != 25'h1FFFFFF);
+        end
+    endgenerate
+
     // Loaded bits follow every clear, even outside the phase
     wire loaded_clk;
 
     clock_gate u_loaded_gate (
         .clk     (clk),
-        .enable  (clear_loaded | (valid[5] & last_lag[5])),
+        .enable  (apply_loaded | apply_first | slot_end),
         .scan_en (scan_en),
         .gclk    (loaded_clk)
     );
@@ -180,10 +332,85 @@
     always @(posedge loaded_clk or negedge rst_n) begin
         if (!rst_n) begin
             loaded <= 16'd0;
-        end else if (clear_loaded) begin
+        end else if (apply_loaded) begin
             loaded <= 16'd0;
+        end else if (apply_first) begin
+            loaded <= loaded & ~gated;
         end else begin
-            loaded[chain_pipe[5]] <= 1'b1;
+            if (!withhold) begin
+                loaded[chain_pipe[9]] <= 1'b1;
+            end else if (reload) begin
+                loaded[chain_pipe[9]] <= 1'b0;
+            end
+        end
+    end
+
+    // Count consecutive withheld dumps, one count a chain
+    generate
+        for (k = 0; k < 16; k = k + 1) begin : run_length
+            reg [3:0] count;
+
+            always @(posedge clk or negedge rst_n) begin
+                if (!rst_n) begin
+                    count <= 4'd0;
+                end else if (apply_loaded | apply_first) begin
+                    count <= 4'd0;
+                end else if (slot_end & (chain_pipe[9] == k)) begin
+                    if (!withhold | reload) begin
+                        count <= 4'd0;
+                    end else begin
+                        count <= consecutive_next;
+                    end
+                end
+            end
+
+            assign consecutive[4*k +: 4] = count;
+        end
+    endgenerate
+
+    // Count withheld dumps, one gated counter a chain
+    reg  [7:0] withheld_now;
+    integer    w;
+    always @(*) begin
+        withheld_now = 8'd0;
+        for (w = 0; w < 16; w = w + 1) begin
+            if (chain_pipe[9] == w) begin
+                withheld_now = withheld[8*w +: 8];
+            end
+        end
+    end
+    wire [7:0] withheld_next = withheld_now + 8'd1;
+
+    generate
+        for (k = 0; k < 16; k = k + 1) begin : counter
+            wire      count_clk;
+            reg [7:0] count;
+
+            clock_gate u_cg_count (
+                .clk     (clk),
+                .enable  (count_withheld & (chain_pipe[9] == k)),
+                .scan_en (scan_en),
+                .gclk    (count_clk)
+            );
+
+            always @(posedge count_clk or negedge rst_n) begin
+                if (!rst_n) begin
+                    count <= 8'd0;
+                end else begin
+                    count <= withheld_next;
+                end
+            end
+
+            assign withheld[8*k +: 8] = count;
+        end
+    endgenerate
+
+    // Count reloads over all chains
+    always @(posedge gclk or negedge rst_n) begin
+        if (!rst_n) begin
+            reload_count <= 8'd0;
+        end else if (count_withheld & reload) begin
+            reload_count <= reload_count + 8'd1;
         end
     end
 
diff -ruN base/rtl/cpcal.v new/rtl/cpcal.v
--- base/rtl/cpcal.v	2026-12-26 13:14:00.558255358 +0000
+++ new/rtl/cpcal.v	2026-12-26 13:14:00.562070615 +0000
@@ -79,6 +79,8 @@
     wire         inj_set;
     wire         cor_set;
     wire         swap_now;
+    wire [3:0]   reload_cfg;
+    wire [399:0] thresholds;
 
     // Beam bus
     beam_pipe u_beam (
@@ -239,6 +241,7 @@
     wire       rs_wait;
     wire [1:0] phase;
     wire       clear_loaded;
+    wire       clear_first;
     wire       dropped_event;
     wire       grant_avg;
     wire       grant_tab;
@@ -267,6 +270,7 @@
         .rs_wait       (rs_wait),
         .phase         (phase),
         .clear_loaded  (clear_loaded),
+        .clear_first   (clear_first),
         .dropped_event (dropped_event),
         .leak_stop     (leak_stop),
         .grant_avg     (grant_avg),
@@ -275,11 +279,13 @@
     );
 
     // Average unit
-    wire        avg_en;
-    wire        avg_we;
-    wire [5:0]  avg_addr;
-    wire [63:0] avg_wdata;
-    wire [63:0] avg_rdata;
+    wire [127:0] withheld;
+    wire [7:0]   reload_count;
+    wire         avg_en;
+    wire         avg_we;
+    wire [5:0]   avg_addr;
+    wire [63:0]  avg_wdata;
+    wire [63:0]  avg_rdata;
 
     avg_unit #(
         .LAGS (LAGS)
@@ -290,7 +296,12 @@
         .avg_start     (avg_start),
         .avg_done      (avg_done),
         .clear_loaded  (clear_loaded),
+        .clear_first   (clear_first),
         .avg_shift_cfg (avg_shift_cfg),
+        .thresholds    (thresholds),
+        .reload_cfg    (reload_cfg),
+        .withheld      (withheld),
+        .reload_count  (reload_count),
         .dump_i        (dump_i),
         .dump_q        (dump_q),
         .dump_shift    (dump_shift),
@@ -512,12 +523,16 @@
         .a_ref          (a_ref),
         .a_min          (a_min),
         .swap_req       (swap_req),
+        .reload_cfg     (reload_cfg),
+        .thresholds     (thresholds),
         .swap_pending   (swap_pending),
         .inj_set        (inj_set),
         .cor_set        (cor_set),
         .phase          (phase),
         .dropped_event  (dropped_event),
         .weak_event     (weak_event),
+        .withheld       (withheld),
+        .reload_count   (reload_count),
         .seq_en         (seq_en),
         .seq_we         (seq_we),
         .seq_addr       (seq_addr),
diff -ruN base/rtl/engine_ctrl.v new/rtl/engine_ctrl.v
--- base/rtl/engine_ctrl.v	2026-12-26 13:14:00.558349896 +0000
+++ new/rtl/engine_ctrl.v	2026-12-26 13:14:00.563355114 +0000
@@ -28,6 +28,7 @@
 
     output reg  [1:0] phase,
     output reg        clear_loaded,
+    output reg        clear_first,
     output reg        dropped_event,
 
     output wire       leak_stop,
@@ -81,17 +82,21 @@
 
     // Issue start pulses and dump outcomes
     // A straddling dump clears the loaded bits even while the engine is busy,
-    // because the next dump is the first one wholly of the new set.
+    // because the next dump is the first one wholly of the new set. The first
+    // dump after ENABLE rises clears them for the chains that the gate can
+    // withhold, so that none is held to an average from before the rise.
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             avg_start <= 1'b0;
             solve_start <= 1'b0;
             clear_loaded <= 1'b0;
+            clear_first <= 1'b0;
             dropped_event <= 1'b0;
         end else begin
             avg_start <= dump_usable;
             solve_start <= (phase == PHASE_AVERAGE) & avg_done & enable & !hold;
             clear_loaded <= swap_now | (dump_event & dump_straddle);
+            clear_first <= dump_event & dump_first;
             dropped_event <= dump_event & !idle;
         end
     end
diff -ruN base/rtl/reg_bank.v new/rtl/reg_bank.v
--- base/rtl/reg_bank.v	2026-12-26 13:14:00.558485800 +0000
+++ new/rtl/reg_bank.v	2026-12-26 13:14:00.563399849 +0000
@@ -23,6 +23,8 @@
     output reg  [15:0] a_ref,
     output reg  [15:0] a_min,
     output reg         swap_req,
+    output reg  [3:0]  reload_cfg,
+    output wire [399:0] thresholds,
 
     input  wire        swap_pending,
     input  wire        inj_set,
@@ -30,6 +32,8 @@
     input  wire [1:0]  phase,
     input  wire        dropped_event,
     input  wire        weak_event,
+    input  wire [127:0] withheld,
+    input  wire [7:0]  reload_count,
 
     output wire        seq_en,
     output wire        seq_we,
@@ -88,6 +92,8 @@
     wire is_aref = (req_addr == 12'h801);
     wire is_amin = (req_addr == 12'h802);
     wire is_status = (req_addr == 12'h803);
+    wire is_threshold = (req_addr[11:4] == 8'h81);
+    wire is_withheld = (req_addr[11:2] == 10'h208);
     wire is_mem = is_seq | is_tab | ((is_avg | is_res) & !req_we);
 
     // Hold back sequence accesses and a second swap until the swap completes
@@ -100,17 +106,45 @@
     wire write_aref = reg_write & is_aref;
     wire write_amin = reg_write & is_amin;
     wire write_status = reg_write & is_status;
+    wire write_threshold = reg_write & is_threshold;
+
+    // Select a threshold or counter word in loops, as the average unit does
+    reg [24:0] threshold_read;
+    reg [31:0] withheld_read;
+    integer    r;
+    always @(*) begin
+        threshold_read = 25'd0;
+        withheld_read  = 32'd0;
+        for (r = 0; r < 16; r = r + 1) begin
+            if (req_addr[3:0] == r) begin
+                threshold_read = thresholds[25*r +: 25];
+            end
+        end
+        for (r = 0; r < 4; r = r + 1) begin
+            if (req_addr[1:0] == r) begin
+                withheld_read = withheld[32*r +: 32];
+            end
+        end
+    end
 
     // Select the register read value
     reg [31:0] reg_value;
     always @(*) begin
         case (req_addr)
-            12'h800: reg_value = {8'd0, loop_delay, loop_shift_cfg, avg_shift_cfg, 2'd0, sweeps_cfg, 1'b0, swap_pending, hold, enable};
+            12'h800: reg_value = {4'd0, reload_cfg, loop_delay, loop_shift_cfg, avg_shift_cfg, 2'd0, sweeps_cfg, 1'b0, swap_pending, hold, enable};
             12'h801: reg_value = {16'd0, a_ref};
             12'h802: reg_value = {16'd0, a_min};
-            12'h803: reg_value = {8'd0, weak_count, dropped_count, 2'd0, phase, 1'b0, swap_pending, cor_set, inj_set};
-            12'h804: reg_value = {20'd0, LAGS[3:0], 8'd1};
-            default: reg_value = 32'd0;
+            12'h803: reg_value = {reload_count, weak_count, dropped_count, 2'd0, phase, 1'b0, swap_pending, cor_set, inj_set};
+            12'h804: reg_value = {20'd0, LAGS[3:0], 8'd2};
+            default: begin
+                if (is_threshold) begin
+                    reg_value = {7'd0, threshold_read};
+                end else if (is_withheld) begin
+                    reg_value = withheld_read;
+                end else begin
+                    reg_value = 32'd0;
+                end
+            end
         endcase
     end
 
@@ -310,6 +344,7 @@
             avg_shift_cfg <= 4'd4;
             loop_shift_cfg <= 4'd2;
             loop_delay <= 8'd0;
+            reload_cfg <= 4'd8;
         end else begin
             enable <= req_wdata[0];
             hold <= req_wdata[1] | req_wdata[2];
@@ -317,6 +352,7 @@
             avg_shift_cfg <= req_wdata[11:8];
             loop_shift_cfg <= req_wdata[15:12];
             loop_delay <= req_wdata[23:16];
+            reload_cfg <= req_wdata[27:24];
         end
     end
 
@@ -338,6 +374,32 @@
         end
     end
 
+    // THRESHOLD, one gated register a chain
+    genvar chain;
+    generate
+        for (chain = 0; chain < 16; chain = chain + 1) begin : threshold
+            wire       threshold_clk;
+            reg [24:0] value;
+
+            clock_gate u_cg_threshold (
+                .clk     (clk),
+                .enable  (write_threshold & (req_addr[3:0] == chain)),
+                .scan_en (scan_en),
+                .gclk    (threshold_clk)
+            );
+
+            always @(posedge threshold_clk or negedge rst_n) begin
+                if (!rst_n) begin
+                    value <= 25'h1FFFFFF;
+                end else begin
+                    value <= req_wdata[24:0];
+                end
+            end
+
+            assign thresholds[25*chain +: 25] = value;
+        end
+    endgenerate
+
     // Pulse the swap request
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
