Speed grade bench: the ENABLE sweep's landing search, for the grade alone

Applied after eco/tb.patch and eco/metal/tb.patch, to the grade's copy of the
bench only. It changes how fall_in_phase chooses the clk_reg edge at which the
write that clears ENABLE starts, and adds the function and the state that only
fall_in_phase uses. Nothing else of the bench changes: the six three-cycle
windows, every cycle of the phase and the four after it, the count of falls
against the case, every other run, and the failure when no landing can be
found all stay as they are.

Why: run 18 (the grade at a clk_core period of 6.246 ns) stopped the sweep
run (+test=traffic +seed=11 +drop=toggle) at "no clk_reg edge reaches phase
cycles 12 to 14 for the fall of ENABLE". The locked search looks for an edge
in the phase of the fall only. At 6.246 ns the clk_reg edges are 3.2 core
cycles apart, so a window of three cycles can lie between two edges.

What: a window that no edge of its own phase reaches is owed. That fall takes
the first free cycle of the phase, as a fall without a window does, and each
later fall first tries the owed windows that its range holds, oldest first;
the edges drift against the phase from run to run. A window still owed after
OWED_PHASES (32) later phases fails the run ("no clk_reg edge reached phase
cycles ... in the 32 average phases after their own"), and a window left owed
at the end of the case fails the kept check of the six windows.
+owe_window=N plants an owed window at cycles N to N+2 at the case's first
fall, to show that failure; no run of the bench sets it. The search assumes
nothing of the clock ratio.

diff -ruN a/tb/cpcal_tb_drop.svh b/tb/cpcal_tb_drop.svh
--- a/tb/cpcal_tb_drop.svh
+++ b/tb/cpcal_tb_drop.svh
@@ -850,35 +850,133 @@
     return int'(cyc) + int'($floor(($realtime + 20.0 * edges - core_rise_time) / period)) + LANDING_DELAY;
   endfunction
 
+  // Windows of phase cycles that no clk_reg edge of their own average phase
+  // reached, oldest first, each with the count of later phases it has waited
+  int          owed_low    [$];
+  int          owed_high   [$];
+  int          owed_waited [$];
+
+  // Later average phases a window may wait for an edge that reaches it
+  localparam int OWED_PHASES = 32;
+
+  // First clk_reg edge, counted from the present one, whose access lands in
+  // phase cycles low to high and that no earlier fall has taken, else the
+  // first that lands there at all; 0 if none does
+  function automatic int edge_for(input int phase0, input int low, input int high);
+    int first;
+    int land;
+    first = 0;
+    for (int e = 1; e < 160; e++) begin
+      land = landing_at_edge(e) - phase0;
+      if (land > high)
+        break;
+      if (land >= low) begin
+        if (land < 256 && !fall_seen[land])
+          return e;
+        if (first == 0)
+          first = e;
+      end
+    end
+    return first;
+  endfunction
+
   // Clear ENABLE at the first phase cycle from low to high that a clk_reg
   // edge reaches and no earlier fall has taken, else at the first one that
   // an edge reaches. The edges move against the phase from run to run, so
   // the runs fill in every cycle.
+  //
+  // A window narrower than the phase can lie between two edges when a
+  // clk_reg cycle spans more core cycles than the window holds. Such a
+  // window is then owed: this fall takes any cycle of the phase, and each
+  // later phase first tries the owed windows that its own range holds,
+  // oldest first, since the edges drift against the phase from run to run.
+  // A window still owed after OWED_PHASES later phases fails the run.
   task automatic fall_in_phase(input int phase0, input int low, input int high, input logic [31:0] value,
                                output int landed);
     int          chosen;
-    int          fallback;
     int          land;
     int          req_cyc;
+    int          span;
+    int          from;
+    int          to;
+    int          planted;
+    int          served;
+    bit          owed_now;
     logic [31:0] data;
     @(negedge clk_reg);
+
+    // a new case owes nothing, unless a window is planted to test the bound
+    if (toggle_done == 0) begin
+      owed_low.delete();
+      owed_high.delete();
+      owed_waited.delete();
+      if ($value$plusargs("owe_window=%d", planted)) begin
+        owed_low.push_back(planted);
+        owed_high.push_back(planted + 2);
+        owed_waited.push_back(0);
+        note($sformatf("%s: window of phase cycles %0d to %0d planted as owed", case_name, planted, planted + 2));
+      end
+    end
+
+    // the phase's own window, if narrower than the phase
+    span = average_cycles() + 4;
     chosen = 0;
-    fallback = 0;
-    for (int e = 1; e < 160 && chosen == 0; e++) begin
-      land = landing_at_edge(e) - phase0;
-      if (land >= low && land <= high && fallback == 0)
-        fallback = e;
-      if (land >= low && land <= high && !fall_seen[land])
-        chosen = e;
-      if (land > high)
-        break;
+    owed_now = 1'b0;
+    from = low;
+    to = high;
+    if (high - low + 1 < span) begin
+      chosen = edge_for(phase0, low, high);
+      if (chosen == 0) begin
+        owed_low.push_back(low);
+        owed_high.push_back(high);
+        owed_waited.push_back(0);
+        owed_now = 1'b1;
+        from = 1;
+        to = span;
+        note($sformatf("%s: no clk_reg edge of this average phase reaches phase cycles %0d to %0d; a later phase owes them",
+                       case_name, low, high));
+      end
+    end
+
+    // then the owed windows that this fall's range holds, oldest first
+    served = -1;
+    for (int i = 0; i < owed_low.size() && chosen == 0; i++)
+      if (owed_low[i] >= from && owed_high[i] <= to && !(owed_now && i == owed_low.size() - 1)) begin
+        chosen = edge_for(phase0, owed_low[i], owed_high[i]);
+        if (chosen != 0)
+          served = i;
+      end
+    if (served >= 0) begin
+      note($sformatf("%s: owed phase cycles %0d to %0d taken %0d average phase%s after their own", case_name,
+                     owed_low[served], owed_high[served], owed_waited[served] + 1,
+                     owed_waited[served] == 0 ? "" : "s"));
+      owed_low.delete(served);
+      owed_high.delete(served);
+      owed_waited.delete(served);
     end
+
+    // else the first free cycle of the range
     if (chosen == 0)
-      chosen = fallback;
+      chosen = edge_for(phase0, from, to);
     if (chosen == 0) begin
-      fail($sformatf("no clk_reg edge reaches phase cycles %0d to %0d for the fall of ENABLE", low, high));
+      fail($sformatf("no clk_reg edge reaches phase cycles %0d to %0d for the fall of ENABLE", from, to));
       chosen = 1;
     end
+
+    // the windows owed before this phase have waited one more
+    for (int i = owed_low.size() - 1; i >= 0; i--) begin
+      if (owed_now && i == owed_low.size() - 1)
+        continue;
+      owed_waited[i]++;
+      if (owed_waited[i] >= OWED_PHASES) begin
+        fail($sformatf("no clk_reg edge reached phase cycles %0d to %0d for the fall of ENABLE in the %0d average phases after their own",
+                       owed_low[i], owed_high[i], OWED_PHASES));
+        owed_low.delete(i);
+        owed_high.delete(i);
+        owed_waited.delete(i);
+      end
+    end
+
     land = landing_at_edge(chosen);
     repeat (chosen - 1) @(negedge clk_reg);
     req_cyc = 0;
