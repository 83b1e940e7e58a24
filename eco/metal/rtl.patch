--- a/rtl/reg_bank.v
+++ b/rtl/reg_bank.v
@@ -281,12 +281,14 @@
     end
 
     // Load the read data for the clk_reg side
+    // VERSION reads 3 in revision 3: bit 0 is ORed in after the register and
+    // memory select, as the spare gates do, so that the netlist's next state
+    // matches from every state, reachable or not.
+    wire version_read = (req_addr == 12'h804);
+    wire [31:0] read_value = load_reg ? reg_value : mem_value;
+
     always @(posedge rdata_clk) begin
-        if (load_reg) begin
-            core_rdata <= reg_value;
-        end else begin
-            core_rdata <= mem_value;
-        end
+        core_rdata <= {read_value[31:1], read_value[0] | version_read};
     end
 
     // Drive the memory ports
@@ -335,7 +337,8 @@
     );
 
     // CTRL
-    // A write with SWAP set always sets HOLD as well.
+    // A write with SWAP set always sets HOLD as well. RELOAD loads only
+    // with RELOAD_WRITE (bit 31).
     always @(posedge ctrl_clk or negedge rst_n) begin
         if (!rst_n) begin
             enable <= 1'b0;
@@ -352,7 +355,9 @@
             avg_shift_cfg <= req_wdata[11:8];
             loop_shift_cfg <= req_wdata[15:12];
             loop_delay <= req_wdata[23:16];
-            reload_cfg <= req_wdata[27:24];
+            if (req_wdata[31]) begin
+                reload_cfg <= req_wdata[27:24];
+            end
         end
     end
 
