diff -ruN a/tb/cpcal_tb.sv b/tb/cpcal_tb.sv
--- a/tb/cpcal_tb.sv
+++ b/tb/cpcal_tb.sv
@@ -64,6 +64,8 @@
   localparam logic [11:0] ADDR_VERSION = 12'h804;
   localparam logic [31:0] CTRL_RESET   = 32'h0800_2420;
   localparam logic [31:0] CTRL_MASK    = 32'h0FFF_FF37;
+  localparam logic [31:0] CTRL_RELOAD  = 32'h0F00_0000;
+  localparam logic [31:0] RELOAD_WRITE = 32'h8000_0000;
   localparam logic [31:0] AREF_RESET   = 32'h0000_1000;
   localparam logic [31:0] AMIN_RESET   = 32'h0000_0040;
 
@@ -188,6 +190,7 @@
   `include "cpcal_tb_core.svh"
   `include "cpcal_tb_tests.svh"
   `include "cpcal_tb_drop.svh"
+  `include "cpcal_tb_eco.svh"
 
   // Watchdog on simulated time
   initial begin
@@ -229,6 +232,7 @@
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
     run_drop_parts();
+    run_eco_parts();
 
     // run the test named by +then= after the first and its parts
     if ($value$plusargs("then=%s", then_name)) begin
diff -ruN a/tb/cpcal_tb_core.svh b/tb/cpcal_tb_core.svh
--- a/tb/cpcal_tb_core.svh
+++ b/tb/cpcal_tb_core.svh
@@ -133,6 +133,11 @@
     end
   endfunction
 
+  // CTRL as a write leaves it: RELOAD loads only with RELOAD_WRITE
+  function automatic logic [31:0] ctrl_as_written(input logic [31:0] data);
+    return (data & CTRL_MASK & ~CTRL_RELOAD) | (data[31] ? data & CTRL_RELOAD : ctrl_model & CTRL_RELOAD);
+  endfunction
+
   // Model updates when the host sees the acknowledge
   function automatic void model_on_ack(bit we, logic [11:0] addr, logic [31:0] data);
     if (!we)
@@ -150,7 +155,7 @@
       hold_model = data[1] | data[2];
       if (!hold_model)
         hold_words = 1'b0;
-      ctrl_model = (data & CTRL_MASK & ~32'h4) | (hold_model ? 32'h2 : 32'h0);
+      ctrl_model = (ctrl_as_written(data) & ~32'h4) | (hold_model ? 32'h2 : 32'h0);
     end else if (addr < 12'h100) begin
       if (swap_stage != 0)
         fail($sformatf("sequence write to 0x%03h acknowledged while a swap is pending", addr));
diff -ruN a/tb/cpcal_tb_drop.svh b/tb/cpcal_tb_drop.svh
--- a/tb/cpcal_tb_drop.svh
+++ b/tb/cpcal_tb_drop.svh
@@ -31,6 +31,7 @@
   logic [31:0] gate_entries    [0:RECORDS_MAX*ENTRY_MAX-1];
   int          gate_records;
   int          gate_runs;
+  int          record_reload [0:RECORDS_MAX-1];
   int          entry_words;
 
   // Segment schedule
@@ -88,6 +89,9 @@
   int          threshold_old;
   int          threshold_new;
   int          reload_changed;
+  int          reload_events;
+  int          reload_loaded;
+  int          reload_kept;
   bit          status_pending;
   logic [7:0]  status_race_value;
   int          status_race_landing;
@@ -120,8 +124,14 @@
     return gate_entries[g * entry_words + a];
   endfunction
 
+  // RELOAD in force in a segment's average phase. A CTRL write loads it
+  // only with RELOAD_WRITE, and the core reset before each case sets 8.
   function automatic int reload_of(input int g);
-    return int'(record_ctrl(g)[27:24]);
+    return record_reload[g];
+  endfunction
+
+  function automatic int reload_after(input logic [31:0] value, input int reload);
+    return value[31] ? int'(value[27:24]) : reload;
   endfunction
 
   // Amplitudes of one segment record
@@ -204,8 +214,12 @@
     reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
     reg_expect(ADDR_STATUS, 32'h0, 32'hFF00_0000, "STATUS.RELOADS after a STATUS write");
     reg_write(ADDR_CTRL, 32'h0500_2420);
-    reg_expect(ADDR_CTRL, 32'h0500_2420, 32'hFFFF_FFFF, "CTRL with RELOAD 5");
+    reg_expect(ADDR_CTRL, 32'h0800_2420, 32'hFFFF_FFFF, "CTRL with RELOAD 5 written without RELOAD_WRITE");
+    reg_write(ADDR_CTRL, 32'h8500_2420);
+    reg_expect(ADDR_CTRL, 32'h0500_2420, 32'hFFFF_FFFF, "CTRL with RELOAD 5 and RELOAD_WRITE");
     reg_write(ADDR_CTRL, CTRL_RESET);
+    reg_expect(ADDR_CTRL, 32'h0500_2420, 32'hFFFF_FFFF, "CTRL with RELOAD 5 after a write without RELOAD_WRITE");
+    reg_write(ADDR_CTRL, CTRL_RESET | RELOAD_WRITE);
     for (int k = 0; k < 16; k++)
       reg_write(12'(ADDR_THRESHOLD + k), THRESHOLD_RESET);
     reg_expect(12'(ADDR_THRESHOLD + 9), THRESHOLD_RESET, 32'hFFFF_FFFF, "THRESHOLD 9 restored");
@@ -260,6 +274,8 @@
       finish_run();
     end
     for (int g = 0; g < gate_records; g++)
+      record_reload[g] = reload_after(record_ctrl(g), g == 0 ? 8 : record_reload[g - 1]);
+    for (int g = 0; g < gate_records; g++)
       if (expected_word(g, 0) !== gate_stimulus[g * STIMULUS_WORDS]) begin
         fail($sformatf("case %s: record %0d of expect.hex does not match segments.hex", name, g));
         finish_run();
@@ -330,6 +346,9 @@
     threshold_old = 0;
     threshold_new = 0;
     reload_changed = 0;
+    reload_events = 0;
+    reload_loaded = 0;
+    reload_kept = 0;
     status_race_before = 0;
     status_race_after = 0;
     status_race_between = 0;
@@ -734,11 +753,16 @@
       plain_done++;
     end
     ctrl_off = record_ctrl(g) & ~32'h1;
-    if (event_on(g, EVENT_RELOAD))
+
+    // every second RELOAD event writes its value without RELOAD_WRITE, which must leave RELOAD
+    if (event_on(g, EVENT_RELOAD)) begin
       ctrl_off[27:24] = gate_events[2 * g][19:16];
+      ctrl_off[31] = reload_events % 2 == 0;
+      reload_events++;
+    end
     ctrl_on = record_ctrl(g + 1);
-    reload_alt[0] = int'(ctrl_off[27:24]);
-    reload_alt[1] = int'(ctrl_on[27:24]);
+    reload_alt[0] = reload_after(ctrl_off, reload_of(g));
+    reload_alt[1] = reload_after(ctrl_on, reload_alt[0]);
     reload_window = reload_alt[0] != reload_of(g) || reload_alt[1] != reload_of(g);
     what = "";
 
@@ -794,6 +818,15 @@
 
     fall_in_phase(phase0, low, high, ctrl_off, landed);
     toggle_landings.push_back(landed - phase0);
+    if (event_on(g, EVENT_RELOAD)) begin
+      reg_expect(ADDR_CTRL, (ctrl_off & CTRL_MASK & ~CTRL_RELOAD) | 32'(reload_alt[0]) << 24, 32'hFFFF_FFFF,
+                 ctrl_off[31] ? "CTRL after RELOAD_WRITE in the average phase"
+                              : "CTRL after a RELOAD written without RELOAD_WRITE in the average phase");
+      if (ctrl_off[31])
+        reload_loaded++;
+      else
+        reload_kept++;
+    end
     if (landed - phase0 >= 0 && landed - phase0 < 256)
       fall_seen[landed - phase0] = 1'b1;
 
@@ -928,6 +961,11 @@
                    case_name, threshold_old, threshold_new));
     note($sformatf("%s: RELOAD written in the phase changed the count of reloads %0d times", case_name,
                    reload_changed));
+    note($sformatf("%s: RELOAD written in the phase %0d times with RELOAD_WRITE, %0d times without", case_name,
+                   reload_loaded, reload_kept));
+    if (reload_events > 1 && (reload_loaded == 0 || reload_kept == 0))
+      fail($sformatf("%s: RELOAD was written in the phase only %s RELOAD_WRITE", case_name,
+                     reload_loaded == 0 ? "without" : "with"));
     note($sformatf("%s: STATUS reads in the phase gave RELOADS before the reloads %0d times, between %0d, after %0d",
                    case_name, status_race_before, status_race_between, status_race_after));
   endtask
@@ -1023,13 +1061,17 @@
     lock_chain = -1;
     lock_first = 0;
     case (case_name)
-      "drop_loading": begin
+      "eco_loading": begin
         lock_chain = 5;
         lock_first = 2;
+        if (record_ctrl(lock_first) & (RELOAD_WRITE | CTRL_RELOAD))
+          fail($sformatf("eco_loading: CTRL 0x%08h is not a base write", record_ctrl(lock_first)));
       end
-      "drop_step": begin
+      "eco_step": begin
         lock_chain = 11;
         lock_first = 4;
+        if (record_ctrl(lock_first)[31])
+          fail("eco_step: RELOAD is written again before the lock-out");
       end
       default: ;
     endcase
@@ -1054,29 +1096,29 @@
     end
 
     // a new LOOP_DELAY through ENABLE: nothing withheld after the rise
-    if (case_name == "drop_loop_delay") begin
+    if (case_name == "eco_loop_delay") begin
       back = 0;
       for (int g = 0; g < gate_records; g++)
         if (record_run(g) > 0)
           for (int k = 0; k < 16; k++)
             back += int'(seen_withheld[g][k]);
       if (back != 0)
-        fail($sformatf("drop_loop_delay: %0d dumps withheld after ENABLE rose with the new LOOP_DELAY", back));
+        fail($sformatf("eco_loop_delay: %0d dumps withheld after ENABLE rose with the new LOOP_DELAY", back));
       else
-        note("drop_loop_delay: no dump withheld after ENABLE rose with the new LOOP_DELAY");
+        note("eco_loop_delay: no dump withheld after ENABLE rose with the new LOOP_DELAY");
     end
 
     // ENABLE toggled in a phase: the first averaged dump after each rise withholds nothing
-    if (case_name == "drop_toggle") begin
+    if (case_name == "eco_toggle") begin
       back = 0;
       for (int g = 0; g < gate_records; g++)
         if (record_run(g) > 0 && record_segment(g) == 1)
           for (int k = 0; k < 16; k++)
             back += int'(seen_withheld[g][k]);
       if (back != 0)
-        fail($sformatf("drop_toggle: %0d dumps withheld at the first averaged dump after a rise", back));
+        fail($sformatf("eco_toggle: %0d dumps withheld at the first averaged dump after a rise", back));
       else
-        note($sformatf("drop_toggle: no dump withheld at the first averaged dump after %0d rises", gate_runs - 1));
+        note($sformatf("eco_toggle: no dump withheld at the first averaged dump after %0d rises", gate_runs - 1));
     end
   endtask
 
@@ -1224,7 +1266,9 @@
       default: begin
         we = 1'b1;
         address = ADDR_CTRL;
-        value = record_ctrl(g);
+        value = (record_ctrl(g) & ~(RELOAD_WRITE | CTRL_RELOAD)) | 32'(reload_of(g)) << 24 | RELOAD_WRITE;
+        if ((reg_trials / 3) % 2 == 1)
+          value = value ^ (RELOAD_WRITE | 32'h0500_0000);
       end
     endcase
     wait_cycle(dump_at + landing(4) - 20);
@@ -1400,7 +1444,7 @@
         name = "wrap";
       else if (name == "")
         name = "thresholds";
-      name = {"drop_", name};
+      name = {"eco_", name};
       tries = inject == INJECT_CORE || inject == INJECT_BOTH ? 3 : 1;
       load_gate_case(name);
       for (int t = 0; t < tries; t++) begin
diff -ruN a/tb/cpcal_tb_eco.svh b/tb/cpcal_tb_eco.svh
--- a/tb/cpcal_tb_eco.svh
+++ b/tb/cpcal_tb_eco.svh
@@ -0,0 +1,436 @@
+// Revision 3: RELOAD_WRITE and VERSION
+
+  // Start from a core reset, with ENABLE at 0 and RELOAD at 8
+  task automatic eco_prepare();
+    stop_engine();
+    repeat (rand_range(1, 8)) @(negedge clk_reg);
+    pulse_core_reset();
+    repeat (2) @(negedge clk_reg);
+    ready_mode = 0;
+    host_jitter = 1'b0;
+    host_timeout = 3000;
+    reg_expect(ADDR_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL (RELOAD 8) after the core reset");
+  endtask
+
+  // Other fields of a CTRL write, with ENABLE, HOLD and SWAP at 0
+  function automatic logic [31:0] eco_fields();
+    return rand32() & 32'h70FF_FF30;
+  endfunction
+
+  // Every RELOAD value, loaded with RELOAD_WRITE and kept by the writes without it
+  task automatic eco_reload_register();
+    logic [31:0] value;
+    logic [31:0] data;
+    int          reload;
+    reload = 8;
+
+    // base writes: every field but RELOAD is written, RELOAD stays 8
+    for (int r = 0; r < 16; r++) begin
+      value = eco_fields() | 32'(r) << 24;
+      reg_write(ADDR_CTRL, value);
+      reg_expect(ADDR_CTRL, (value & ~CTRL_RELOAD) & CTRL_MASK | 32'h0800_0000, 32'hFFFF_FFFF,
+                 $sformatf("CTRL after a write of RELOAD %0d without RELOAD_WRITE", r));
+    end
+
+    // each value in turn with RELOAD_WRITE, then a base write of another
+    for (int r = 15; r >= 0; r--) begin
+      value = eco_fields() | 32'(r) << 24 | RELOAD_WRITE;
+      reg_write(ADDR_CTRL, value);
+      reg_read(ADDR_CTRL, data);
+      if (data[31] !== 1'b0)
+        fail($sformatf("CTRL bit 31 reads 1 after a write with RELOAD_WRITE (0x%08h)", data));
+      if (data !== (value & CTRL_MASK))
+        fail($sformatf("CTRL reads 0x%08h after a write of 0x%08h with RELOAD_WRITE, expected 0x%08h", data, value,
+                       value & CTRL_MASK));
+      reload = r;
+      value = eco_fields() | 32'((r + 5) % 16) << 24;
+      reg_write(ADDR_CTRL, value);
+      reg_expect(ADDR_CTRL, (value & ~CTRL_RELOAD) & CTRL_MASK | 32'(reload) << 24, 32'hFFFF_FFFF,
+                 $sformatf("CTRL with RELOAD %0d after a write without RELOAD_WRITE", reload));
+    end
+    if (ctrl_model[27:24] != 4'(reload))
+      fail($sformatf("the bench model holds RELOAD %0d, the writes left %0d", ctrl_model[27:24], reload));
+
+    // all ones but ENABLE and SWAP: RELOAD 15, bit 31 reads 0
+    reg_write(ADDR_CTRL, 32'hFFFF_FFFA);
+    reg_expect(ADDR_CTRL, 32'h0FFF_FF32, 32'hFFFF_FFFF, "CTRL after writing all ones with ENABLE and SWAP at 0");
+
+    // rst_reg_n alone keeps RELOAD, the core reset sets 8
+    reg_write(ADDR_CTRL, CTRL_RESET & ~CTRL_RELOAD | RELOAD_WRITE | 32'h0300_0000);
+    @(negedge clk_reg);
+    rst_reg_n = 1'b0;
+    #160.0;
+    rst_reg_n = 1'b1;
+    reg_expect(ADDR_CTRL, CTRL_RESET & ~CTRL_RELOAD | 32'h0300_0000, 32'hFFFF_FFFF,
+               "CTRL in the first cycle after rst_reg_n");
+    pulse_core_reset();
+    reg_expect(ADDR_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL in the first cycle after the core reset");
+    note("RELOAD loaded with RELOAD_WRITE only, every value, bit 31 reads 0");
+  endtask
+
+  // VERSION: revision 3, LAGS, the rest 0, and writes have no effect
+  task automatic eco_version();
+    logic [31:0] expected;
+    expected = {20'h0, 4'(lags), 8'h03};
+    reg_expect(ADDR_VERSION, expected, 32'hFFFF_FFFF, "VERSION of revision 3");
+    reg_write(ADDR_VERSION, 32'hFFFF_FFFF);
+    reg_expect(ADDR_VERSION, expected, 32'hFFFF_FFFF, "VERSION after writing all ones");
+    reg_write(ADDR_VERSION, 32'h0);
+    reg_expect(ADDR_VERSION, expected, 32'hFFFF_FFFF, "VERSION after writing 0");
+
+    // Each address one bit away from VERSION keeps bit 0 of its own value.
+    // THRESHOLD 4 and sequence word 4 are written even first.
+    reg_write(12'h004, 32'h5EC0_0004);
+    reg_write(12'h814, 32'h0012_3456);
+    for (int b = 0; b < 12; b++) begin
+      logic [11:0] address;
+      logic [31:0] value;
+      address = ADDR_VERSION ^ 12'(1 << b);
+      case (address)
+        ADDR_CTRL: value = ctrl_read_model();
+        12'h814:   value = 32'h0012_3456;
+        12'h004:   value = 32'h5EC0_0004;
+        default:   value = 32'h0;
+      endcase
+      reg_expect(address, value, 32'hFFFF_FFFF, $sformatf("location 0x%03h beside VERSION", address));
+    end
+    reg_write(12'h814, THRESHOLD_RESET);
+    note($sformatf("VERSION reads 0x%08h", expected));
+  endtask
+
+  // A core reset at each clk_reg cycle of a CTRL write with RELOAD_WRITE,
+  // and a CTRL read in the first cycle after the reset ends
+  task automatic eco_core_reset_write(input int offset);
+    logic [31:0] value;
+    logic [31:0] data;
+    bit          released;
+    value = eco_fields() | 32'(offset % 8) << 24 | RELOAD_WRITE;
+    released = 1'b0;
+    fork
+      begin
+        reg_write(ADDR_CTRL, value);
+        wait (released);
+        reg_read(ADDR_CTRL, data);
+        if (data !== CTRL_RESET)
+          fail($sformatf("CTRL reads 0x%08h in the first cycle after a core reset %0d cycles into a RELOAD_WRITE, expected 0x%08h",
+                         data, offset, CTRL_RESET));
+        ctrl_model = CTRL_RESET;
+      end
+      begin
+        @(posedge reg_req);
+        repeat (offset) @(negedge clk_reg);
+        #(0.001 * rand_range(0, 9000));
+        rst_core_n = 1'b0;
+        last_core_reset = $realtime;
+        model_core_reset();
+        repeat (3) @(negedge clk_reg);
+        if (reg_req)
+          host_abort = 1'b1;
+        #(160.0 - ($realtime - last_core_reset));
+        rst_core_n = 1'b1;
+        host_abort = 1'b0;
+        @(posedge clk_reg);
+        released = 1'b1;
+      end
+    join
+  endtask
+
+  // rst_reg_n at each clk_reg cycle of a CTRL write with RELOAD_WRITE: the
+  // write takes place whole or not at all, and a CTRL read follows in the
+  // first cycle after the reset ends
+  task automatic eco_reg_reset_write(input int offset);
+    logic [31:0] old_value;
+    logic [31:0] value;
+    logic [31:0] data;
+    bit          acked;
+    bit          released;
+    old_value = eco_fields() | 32'((offset + 3) % 16) << 24 | RELOAD_WRITE;
+    reg_write(ADDR_CTRL, old_value);
+    value = eco_fields() | 32'((offset + 11) % 16) << 24 | RELOAD_WRITE;
+    acked = 1'b0;
+    released = 1'b0;
+    fork
+      begin
+        reg_access(1'b1, ADDR_CTRL, value, data);
+        acked = !host_aborted;
+        wait (released);
+        reg_read(ADDR_CTRL, data);
+        if (data !== (value & CTRL_MASK) && (acked || data !== (old_value & CTRL_MASK)))
+          fail($sformatf("CTRL reads 0x%08h in the first cycle after rst_reg_n cut a RELOAD_WRITE %0d cycles in (old 0x%08h, new 0x%08h)",
+                         data, offset, old_value & CTRL_MASK, value & CTRL_MASK));
+        ctrl_model = data;
+      end
+      begin
+        @(posedge reg_req);
+        repeat (offset) @(negedge clk_reg);
+        #(0.001 * rand_range(500, 9000));
+        rst_reg_n = 1'b0;
+        reg_req = 1'b0;
+        host_abort = 1'b1;
+        #160.0;
+        rst_reg_n = 1'b1;
+        host_abort = 1'b0;
+        @(posedge clk_reg);
+        released = 1'b1;
+      end
+    join
+  endtask
+
+  task automatic eco_resets();
+    int latency;
+    logic [31:0] data;
+    reg_read(ADDR_CTRL, data);
+    latency = int'(host_last_latency);
+    for (int offset = 0; offset <= latency + 1; offset++)
+      eco_core_reset_write(offset);
+    note($sformatf("core reset swept over a RELOAD_WRITE, %0d offsets", latency + 2));
+    for (int offset = 0; offset <= latency + 1; offset++)
+      eco_reg_reset_write(offset);
+    note($sformatf("rst_reg_n swept over a RELOAD_WRITE, %0d offsets", latency + 2));
+    reg_write(ADDR_CTRL, CTRL_RESET | RELOAD_WRITE);
+  endtask
+
+  // ---------------------------------------------------------------------
+  // ENABLE falls between the injector's and the correlators' segment
+  // boundary with a swap pending
+
+  int fall_count [0:255];
+
+  function automatic bit eco_listed(input string name);
+    string list;
+    if (!$value$plusargs("eco=%s", list))
+      return 1'b0;
+    for (int i = 0; i + name.len() <= list.len(); i++)
+      if (list.substr(i, i + name.len() - 1) == name)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // Core edges from the last core rise to the clk_reg rise after a request
+  // raised at the given clk_reg fall
+  function automatic real edges_to_start(input realtime raise);
+    return (raise + 10.0 - core_rise_time) / (2.0 * half_core_ps * 0.001);
+  endfunction
+
+  // Core cycle in which a register write lands when its request rises at the
+  // given clk_reg fall. The port starts the access at the next clk_reg rise,
+  // and the core performs it at its third edge after that rise, 2 to 3 core
+  // cycles after the start.
+  function automatic int write_landing(input realtime raise);
+    return int'(cyc) + int'($floor(edges_to_start(raise))) + 3;
+  endfunction
+
+  // Keep off starts that fall close to a core edge
+  function automatic bit start_clear(input realtime raise);
+    real part;
+    part = edges_to_start(raise) - $floor(edges_to_start(raise));
+    return part > 0.05 && part < 0.95;
+  endfunction
+
+  // clk_reg fall, from the present one on, whose request lands in the given
+  // core cycle, or 0 if none does
+  function automatic realtime raise_for(input int land);
+    realtime raise;
+    raise = $realtime + 20.0;
+    while (write_landing(raise) < land)
+      raise = raise + 20.0;
+    if (write_landing(raise) == land && start_clear(raise))
+      return raise;
+    return 0.0;
+  endfunction
+
+  task automatic wait_injector();
+    int unsigned deadline;
+    deadline = cyc + 3000;
+    while (inj_state != INJ_RUN) begin
+      @(negedge clk_core);
+      if (cyc > deadline) begin
+        fail("the injector did not start after ENABLE rose");
+        finish_run();
+      end
+    end
+  endtask
+
+  // Averages of chains 0, 5, 10 and 15 against one set's loaded values
+  task automatic check_fall_averages(input bit next_set, input string what);
+    logic [31:0] data;
+    logic [31:0] expected;
+    int          address;
+    int          mismatches;
+    mismatches = 0;
+    for (int k = 0; k < 16; k += 5)
+      for (int a = 0; a < 2 * lags; a++) begin
+        address = 2 * lags * k + a;
+        expected = next_set ? avg_swap_mem[address] : avg_mem[address];
+        reg_read(12'(32'h400 + address), data);
+        if (data !== expected) begin
+          fail($sformatf("average read 0x%03h %s gave 0x%08h, expected 0x%08h", 32'h400 + address, what, data,
+                         expected));
+          mismatches++;
+        end
+      end
+    if (mismatches != 0)
+      note($sformatf("%0d averages %s differ", mismatches, what));
+  endtask
+
+  // Each fall aims at one cycle of the window, at the first injector
+  // boundary from the third on where a clk_reg edge reaches that cycle. The
+  // clk_reg edges move against the boundaries from segment to segment.
+  task automatic fall_between_boundaries(input int falls);
+    int          boundary;
+    int          segment;
+    int          target;
+    int          land;
+    int          zero_cyc;
+    int          set_to;
+    int          marker;
+    bit          on_next;
+    bit          held_next;
+    realtime     raise;
+    realtime     raised;
+    string       landings;
+    string       shown;
+
+    host_jitter = 1'b0;
+    for (int c = 0; c < 256; c++)
+      fall_count[c] = 0;
+    if (seq_shadow[cor_set * 256] !== seq_mem[0] || seq_shadow[(1 - cor_set) * 256] !== seq_next_mem[0])
+      fail("the sets are not those of the case before the falls between the boundaries");
+    if (seq_mem[0] == 32'h0 || seq_next_mem[0] == 32'h0)
+      fail("word 0 of a set is 0, so chip_data cannot show when ENABLE falls");
+    on_next = 1'b0;
+    held_next = 1'b0;
+    marker = -1;
+    landings = "";
+
+    for (int trial = 0; trial <= falls; trial++) begin
+      // run on the set that the last fall left, under HOLD
+      reg_write(ADDR_CTRL, case_ctrl | 32'h2);
+      wait_injector();
+      if (marker >= 0) begin
+        reg_write(12'(marker), on_next ? seq_mem[marker] : seq_next_mem[marker]);
+        marker = -1;
+      end
+
+      // first dump discarded, second loads the set
+      while (int'(cyc) < t0 + loop_delay + SEGMENT + 150)
+        @(negedge clk_reg);
+      check_fall_averages(held_next, "after the first dump of a run");
+      while (int'(cyc) < t0 + loop_delay + 2 * SEGMENT + 150)
+        @(negedge clk_reg);
+      check_fall_averages(on_next, "after the second dump of a run");
+      held_next = on_next;
+      if (trial == falls)
+        break;
+
+      // boundary whose window an edge reaches for this trial's cycle
+      @(negedge clk_reg);
+      target = trial % loop_delay;
+      boundary = 0;
+      for (segment = 3; segment < 8 && boundary == 0; segment++)
+        if (raise_for(t0 + segment * SEGMENT + target) != 0.0)
+          boundary = t0 + segment * SEGMENT;
+      if (boundary == 0) begin
+        fail($sformatf("no clk_reg edge reaches cycle %0d after an injector boundary", target));
+        boundary = t0 + 3 * SEGMENT;
+      end
+
+      // SWAP early in the segment before it
+      while (int'(cyc) < boundary - SEGMENT + loop_delay + 64)
+        @(negedge clk_reg);
+      reg_write(ADDR_CTRL, case_ctrl | 32'h6);
+      reg_expect(ADDR_CTRL, ctrl_read_model(), 32'hFFFF_FFFF, "CTRL with the SWAP pending");
+      reg_expect(ADDR_STATUS, status_model(), 32'hFFFF_00FF, "STATUS with the SWAP pending");
+      if (swap_stage != 1 || int'(cyc) > boundary - 300)
+        fail("the SWAP is not pending well before the injector's boundary");
+      set_to = 1 - cor_set;
+
+      // clear ENABLE from the planned clk_reg edge
+      @(negedge clk_reg);
+      raise = raise_for(boundary + target);
+      if (raise == 0.0) begin
+        fail($sformatf("the edge for cycle %0d after the boundary at %0d was lost", target, boundary));
+        raise = $realtime + 20.0;
+      end
+      while ($realtime < raise - 25.0)
+        @(negedge clk_reg);
+      raised = 0.0;
+      zero_cyc = 0;
+      fork
+        reg_write(ADDR_CTRL, (case_ctrl & ~32'h5) | 32'h2);
+        begin
+          @(posedge reg_req);
+          raised = $realtime;
+          do
+            @(negedge clk_core);
+          while (int'(cyc) < boundary || chip_data !== 32'h0);
+          zero_cyc = int'(cyc);
+        end
+      join
+
+      // the chip bus register shows the fall one cycle late
+      land = zero_cyc - 1 - boundary;
+      landings = {landings, $sformatf(" %0d", land)};
+      if (raised < raise - 1.0 || raised > raise + 1.0)
+        fail($sformatf("the request rose at %0.3f ns, planned at %0.3f ns", raised, raise));
+      note($sformatf("ENABLE fell %0d cycles after the injector's boundary in segment %0d of the run, aimed at %0d",
+                     land, (boundary - t0) / SEGMENT, target));
+      if (land < 0 || land >= loop_delay)
+        fail($sformatf("ENABLE fell %0d cycles after the injector's boundary, outside the %0d cycles before the correlators'",
+                       land, loop_delay));
+      else
+        fall_count[land]++;
+
+      // swap complete for both readers, nothing pending, HOLD kept
+      if (swap_stage != 0 || inj_set != set_to || cor_set != set_to)
+        fail("the bench model did not complete the swap when ENABLE fell between the boundaries");
+      reg_expect(ADDR_CTRL, (ctrl_as_written(case_ctrl) & ~32'h7) | 32'h2, 32'hFFFF_FFFF,
+                 "CTRL after ENABLE fell between the boundaries");
+      reg_expect(ADDR_STATUS, status_model(), 32'hFFFF_00FF, "STATUS after ENABLE fell between the boundaries");
+      on_next = !on_next;
+
+      // the free set takes a write at once
+      marker = rand_range(0, 255);
+      reg_write(12'(marker), 32'h0BAD_F00D);
+      check_fast("sequence write right after ENABLE fell between the boundaries");
+      reg_expect(12'(marker), 32'h0BAD_F00D, 32'hFFFF_FFFF, "free set word after ENABLE fell between the boundaries");
+    end
+
+    stop_engine();
+    if (marker >= 0)
+      reg_write(12'(marker), on_next ? seq_mem[marker] : seq_next_mem[marker]);
+    shown = "";
+    for (int c = 0; c < loop_delay; c++) begin
+      shown = {shown, $sformatf(" %0d", fall_count[c])};
+      if (fall_count[c] == 0)
+        fail($sformatf("ENABLE never fell %0d cycles after the injector's boundary with a swap pending", c));
+    end
+    note($sformatf("ENABLE fell %0d times with a swap pending between the injector's and the correlators' boundary, at%s",
+                   falls, landings));
+    note($sformatf("falls per cycle 0 to %0d after the injector's boundary:%s", loop_delay - 1, shown));
+  endtask
+
+  // Parts named by +eco=, run after the test and the drop's parts
+  task automatic run_eco_parts();
+    string list;
+    if (!$value$plusargs("eco=%s", list))
+      return;
+    if (lags == 0)
+      read_version();
+    eco_prepare();
+    for (int i = 0; i + 5 < list.len(); i++)
+      if (list.substr(i, i + 5) == "reload") begin
+        note("revision 3: RELOAD_WRITE");
+        eco_reload_register();
+      end
+    for (int i = 0; i + 6 < list.len(); i++)
+      if (list.substr(i, i + 6) == "version") begin
+        note("revision 3: VERSION");
+        eco_version();
+      end
+    for (int i = 0; i + 5 < list.len(); i++)
+      if (list.substr(i, i + 5) == "resets") begin
+        note("revision 3: resets over a RELOAD_WRITE");
+        eco_resets();
+      end
+  endtask
diff -ruN a/tb/cpcal_tb_tests.svh b/tb/cpcal_tb_tests.svh
--- a/tb/cpcal_tb_tests.svh
+++ b/tb/cpcal_tb_tests.svh
@@ -107,8 +107,8 @@
     check_fast("VERSION read");
     lags = int'(data[11:8]);
     note($sformatf("VERSION 0x%08h: revision %0d, LAGS %0d", data, data[7:0], lags));
-    if (data[7:0] != 8'd2 || data[31:12] != 0)
-      fail($sformatf("VERSION reads 0x%08h, expected revision 2 and bits 31:12 zero", data));
+    if (data[7:0] != 8'd3 || data[31:12] != 0)
+      fail($sformatf("VERSION reads 0x%08h, expected revision 3 and bits 31:12 zero", data));
     if (lags != 2 && lags != 3) begin
       fail($sformatf("VERSION gives LAGS %0d", lags));
       finish_run();
@@ -512,8 +512,14 @@
     logic [31:0] data;
     logic [31:0] expected;
     realtime     reset_time;
-    first = (32'h005A_3110 ^ (rand32() & 32'h00FF_0000)) & CTRL_MASK & ~32'h7;
-    second = (32'h0033_5120 ^ (rand32() & 32'h00FF_0000)) & CTRL_MASK & ~32'h7;
+    first = (32'h005A_3110 ^ (rand32() & 32'h0FFF_0000)) & CTRL_MASK & ~32'h7;
+    second = (32'h0033_5120 ^ (rand32() & 32'h0FFF_0000)) & CTRL_MASK & ~32'h7;
+
+    // both writes load RELOAD, the second with a value other than 8
+    if (second[27:24] == 4'd8)
+      second[27:24] = 4'(offset % 8);
+    first = first | RELOAD_WRITE;
+    second = second | RELOAD_WRITE;
     reg_write(ADDR_CTRL, first);
     reset_time = 0;
     fork
@@ -527,14 +533,14 @@
       end
     join
     if (we) begin
-      expected = last_ack_rise < reset_time ? CTRL_RESET : second;
-      reg_expect(ADDR_CTRL, expected, 32'hFFFF_FFFF, "CTRL after a write across a core reset");
+      expected = last_ack_rise < reset_time ? CTRL_RESET : second & CTRL_MASK;
+      reg_expect(ADDR_CTRL, expected, 32'hFFFF_FFFF, "CTRL after a write with RELOAD_WRITE across a core reset");
     end else begin
-      expected = last_ack_rise < reset_time ? first : CTRL_RESET;
+      expected = last_ack_rise < reset_time ? first & CTRL_MASK : CTRL_RESET;
       if (data !== expected)
         fail($sformatf("CTRL read across a core reset gave 0x%08h, expected 0x%08h", data, expected));
     end
-    reg_write(ADDR_CTRL, CTRL_RESET);
+    reg_write(ADDR_CTRL, CTRL_RESET | RELOAD_WRITE);
   endtask
 
   // A core reset in the clk_reg cycle after the one in which reg_ack rose,
@@ -543,8 +549,8 @@
   task automatic core_reset_at_release();
     logic [31:0] old_ctrl;
     logic [31:0] data;
-    old_ctrl = (32'h0012_3110 ^ (rand32() & 32'h00FF_0000)) & CTRL_MASK & ~32'h7;
-    reg_write(ADDR_CTRL, old_ctrl);
+    old_ctrl = (32'h0012_3110 ^ (rand32() & 32'h0FFF_0000)) & CTRL_MASK & ~32'h7;
+    reg_write(ADDR_CTRL, old_ctrl | RELOAD_WRITE);
     fork
       reg_read(ADDR_CTRL, data);
       begin
@@ -623,7 +629,7 @@
     reset_released = 1'b0;
     fork
       begin
-        reg_write(ADDR_CTRL, case_ctrl ^ 32'h0000_0300);
+        reg_write(ADDR_CTRL, (case_ctrl ^ 32'h0000_0300) | RELOAD_WRITE | 32'h0300_0000);
         wait (reset_released);
         reg_expect(ADDR_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL in the first cycle after the core reset");
         check_fast("access right after the core reset");
@@ -834,8 +840,9 @@
     reg_write(ADDR_CTRL, 32'hFF00_00CA);
     reg_expect(ADDR_CTRL, 32'h0F00_0002, 32'hFFFF_FFFF, "CTRL with reserved bits written");
     reg_write(ADDR_CTRL, 32'h00AB_5A30);
-    reg_expect(ADDR_CTRL, 32'h00AB_5A30, 32'hFFFF_FFFF, "CTRL fields");
-    reg_write(ADDR_CTRL, CTRL_RESET);
+    reg_expect(ADDR_CTRL, 32'h0FAB_5A30, 32'hFFFF_FFFF, "CTRL fields written without RELOAD_WRITE");
+    reg_write(ADDR_CTRL, CTRL_RESET | RELOAD_WRITE);
+    reg_expect(ADDR_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL with RELOAD 8 written back");
     for (int i = 0; i < 4; i++) begin
       reg_write(12'(12'h100 + i * 193), 32'hDEAD_0000 | 32'(i * 4099));
       reg_expect(12'(12'h100 + i * 193), 32'hDEAD_0000 | 32'(i * 4099), 32'hFFFF_FFFF, "table word");
@@ -1038,9 +1045,11 @@
       ready_mode = 1;
       note("corr_ready low from the SWAP write until after the straddling dump");
     end
-    note("SWAP under traffic");
-    reg_write(ADDR_CTRL, case_ctrl | 32'h4);
-    reg_expect(ADDR_CTRL, (case_ctrl & CTRL_MASK) | 32'h6, 32'hFFFF_FFFF, "CTRL with SWAP pending");
+    note("SWAP under traffic, with RELOAD_WRITE and RELOAD 5");
+    reg_write(ADDR_CTRL, case_ctrl | 32'h4 | RELOAD_WRITE | 32'h0500_0000);
+    reg_expect(ADDR_CTRL, ctrl_as_written(case_ctrl) | 32'h6, 32'hFFFF_FFFF, "CTRL with SWAP pending");
+    if (ctrl_model[27:24] != 4'd5)
+      fail("the bench model did not load RELOAD with the SWAP write");
     reg_expect(ADDR_STATUS, status_model(), 32'hFFFF_00CF, "STATUS with SWAP pending");
     if (swap_stage == 0)
       fail("the swap ended before the test could check the pending state");
@@ -1064,7 +1073,7 @@
     end
     if (!swap_busy)
       check_boundary_averages();
-    reg_expect(ADDR_CTRL, (case_ctrl & CTRL_MASK) | 32'h2, 32'hFFFF_FFFF, "CTRL after the swap");
+    reg_expect(ADDR_CTRL, ctrl_as_written(case_ctrl) | 32'h2, 32'hFFFF_FFFF, "CTRL after the swap");
     reg_expect(ADDR_STATUS, status_model(), 32'hFFFF_00CF, "STATUS after the swap");
     for (int i = 0; i < 4; i++) begin
       int address;
@@ -1128,7 +1137,7 @@
     // HOLD alone stops the passes and keeps the delays
     hold_boundary = boundary_count;
     reg_write(ADDR_CTRL, case_ctrl | 32'h2);
-    reg_expect(ADDR_CTRL, (case_ctrl & CTRL_MASK) | 32'h2, 32'hFFFF_FFFF, "CTRL with HOLD");
+    reg_expect(ADDR_CTRL, ctrl_as_written(case_ctrl) | 32'h2, 32'hFFFF_FFFF, "CTRL with HOLD");
     while (boundary_count < hold_boundary + 1 || cyc < last_dump_cyc + 300)
       @(negedge clk_reg);
     hold_dump = last_dump_cyc;
@@ -1161,7 +1170,7 @@
     reg_write(ADDR_CTRL, (case_ctrl & ~32'h5) | 32'h2);
     if (cor_set == set_before || inj_set != cor_set)
       fail("the bench model did not complete the swap when ENABLE fell");
-    reg_expect(ADDR_CTRL, (case_ctrl & CTRL_MASK & ~32'h7) | 32'h2, 32'hFFFF_FFFF,
+    reg_expect(ADDR_CTRL, (ctrl_as_written(case_ctrl) & ~32'h7) | 32'h2, 32'hFFFF_FFFF,
                "CTRL after ENABLE fell with a swap pending");
     check_status(0, 0);
     data = seq_shadow[(1 - cor_set) * 256 + 12'h011];
@@ -1191,10 +1200,14 @@
     note($sformatf("%0d passes on set %0d after ENABLE fell and rose with a swap pending",
                    case_passes - passes_before - passes_next, cor_set));
 
+    // ENABLE falls in each cycle between the two boundaries
+    if (!swap_busy && eco_listed("t5"))
+      fall_between_boundaries(loop_delay + loop_delay % 2);
+
     // SWAP while ENABLE is 0 completes at once, and sequence writes follow at once
     reg_write(ADDR_CTRL, (case_ctrl & ~32'h7) | 32'h4);
     check_fast("SWAP while ENABLE is 0");
-    reg_expect(ADDR_CTRL, (case_ctrl & CTRL_MASK & ~32'h7) | 32'h2, 32'hFFFF_FFFF, "CTRL after SWAP with ENABLE 0");
+    reg_expect(ADDR_CTRL, (ctrl_as_written(case_ctrl) & ~32'h7) | 32'h2, 32'hFFFF_FFFF, "CTRL after SWAP with ENABLE 0");
     check_status(0, 0);
     for (int i = 0; i < 256; i += 15) begin
       reg_write(12'(i), seq_next_mem[i]);
@@ -1311,7 +1324,7 @@
         end
         default: begin
           reg_read(ADDR_VERSION, data);
-          expected = {20'h0, 4'(lags), 8'h02};
+          expected = {20'h0, 4'(lags), 8'h03};
           if (data !== expected)
             fail($sformatf("VERSION reads 0x%08h during traffic", data));
         end
