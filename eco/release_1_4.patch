Release 1.4: ERRORS bit 9 stopped records a stop on error, and ID reads
0x444D4D03. make applies this patch to a copy of the released sources.
--- a/rtl/dmm_apb.sv
+++ b/rtl/dmm_apb.sv
@@ -29,7 +29,7 @@
   input  logic        response_error
 );
 
-  localparam logic [31:0] IDENTIFICATION = 32'h444D4D02;
+  localparam logic [31:0] IDENTIFICATION = 32'h444D4D03;
   localparam logic [9:0] ADDRESS_ID = 10'd0;
   localparam logic [9:0] ADDRESS_STATUS = 10'd2;
 
--- a/rtl/dmm_seq.sv
+++ b/rtl/dmm_seq.sv
@@ -130,6 +130,7 @@
   logic drained_last;
   logic [2:0] decision_hold;
   logic [8:0] errors;
+  logic stopped;
   logic [31:0] clusters;
 
   // slot table: a slot is used from its header to the end of its shell pass,
@@ -150,12 +151,14 @@
   logic access_clusters;
   logic write_control;
   logic [8:0] errors_cleared;
+  logic stopped_cleared;
 
   assign access_control = creg_address == ADDRESS_CONTROL;
   assign access_errors = creg_address == ADDRESS_ERRORS;
   assign access_clusters = creg_address == ADDRESS_CLUSTERS;
   assign write_control = creg_valid & creg_write & access_control;
   assign errors_cleared = {9{creg_valid & creg_write & access_errors}} & creg_write_data[8:0];
+  assign stopped_cleared = creg_valid & creg_write & access_errors & creg_write_data[9];
 
   // cluster activity
   logic core_free;
@@ -531,6 +534,7 @@
       control_enable <= 1'b1;
       control_stop_on_error <= 1'b0;
       errors <= '0;
+      stopped <= 1'b0;
     end else begin
       if (stop) begin
         control_enable <= 1'b0;
@@ -541,6 +545,7 @@
         control_stop_on_error <= creg_write_data[2];
       end
       errors <= (errors & ~errors_cleared) | errors_new;
+      stopped <= stop | (stopped & ~stopped_cleared);
     end
   end
 
@@ -564,7 +569,7 @@
 
   // register read
   assign creg_read_data = ({32{access_control}} & {29'd0, control_stop_on_error, 1'b0, control_enable})
-                        | ({32{access_errors}} & {23'd0, errors})
+                        | ({32{access_errors}} & {22'd0, stopped, errors})
                         | ({32{access_clusters}} & clusters);
   assign creg_error = ~(access_control | access_errors | access_clusters);
 
--- a/model/dmm_model.py
+++ b/model/dmm_model.py
@@ -533,12 +533,15 @@
 
 # registers
 
-ID_VALUE = 0x444D4D02
+ID_VALUE = 0x444D4D03
 CONTROL_ENABLE = 1 << 0
 CONTROL_FLUSH = 1 << 1
 CONTROL_STOP_ON_ERROR = 1 << 2
 CONTROL_RESET = CONTROL_ENABLE
 END_RECORD_FLAGS = ((1 << 13) - 1) << 93
+ERRORS_RECORDS = (1 << 9) - 1
+ERRORS_STOPPED = 1 << 9
+RESUME_CLEAR = ERRORS_RECORDS | ERRORS_STOPPED
 
 
 def end_flagged(end_record):
@@ -567,23 +570,47 @@
     return value, flush, stop
 
 
+def errors_edge(errors, new=0, stop=False, clear=0):
+    """ERRORS after one clk edge: return bits 9:0.
+
+    errors is the register before the edge, new the bits 8:0 that the edge
+    sets (an end record sent, a discarded beat, a dropped cluster), stop whether
+    control_edge stops the block at the edge, and clear the data of an ERRORS
+    write that the core applies at the edge (0 for none). A bit that is set and
+    cleared at the same edge stays set, bit 9 stopped included, and reserved
+    bits ignore the write. The core reset clears the register; the APB reset
+    alone leaves it as it is.
+    """
+    value = errors & ~clear & (ERRORS_RECORDS | ERRORS_STOPPED)
+    value |= new & ERRORS_RECORDS
+    if stop:
+        value |= ERRORS_STOPPED
+    return value
+
+
 def stop_sequence(end_records, errors_before, stop_on_error):
     """Where a run of matched clusters stops, with software that resumes after each stop.
 
     end_records holds each matched cluster's end record in order, and
     errors_before the ERRORS bits of stray beats and dropped clusters between
     the cluster before it and itself. At each stop software waits for busy 0,
-    reads ERRORS and CLUSTERS, clears ERRORS and writes enable 1. Return, for
-    each cluster, None when the block goes on after it, else the pair
-    (CLUSTERS, ERRORS) read at its stop, CLUSTERS counted from the first cluster.
+    reads ERRORS and CLUSTERS, clears ERRORS with RESUME_CLEAR and writes
+    enable 1. Return, for each cluster, None when the block goes on after it,
+    else the pair (CLUSTERS, ERRORS bits 8:0) read at its stop, CLUSTERS counted
+    from the first cluster. ERRORS bit 9 stopped reads 1 at every stop.
     """
     result = []
     errors = 0
     for number, (end_record, before) in enumerate(zip(end_records, errors_before)):
-        errors |= before | errors_bits(end_record)
-        if stop_on_error and end_flagged(end_record):
-            result.append((number + 1, errors))
-            errors = 0
+        stop = bool(stop_on_error) and end_flagged(end_record)
+
+        # the stop edge loads the end record, which sets its bits when it is sent
+        errors = errors_edge(errors, new=before)
+        errors = errors_edge(errors, stop=stop)
+        errors = errors_edge(errors, new=errors_bits(end_record))
+        if stop:
+            result.append((number + 1, errors & ERRORS_RECORDS))
+            errors = errors_edge(errors, clear=RESUME_CLEAR)
         else:
             result.append(None)
     return result
--- a/tb/dmm_gate_monitor.sv
+++ b/tb/dmm_gate_monitor.sv
@@ -6,12 +6,13 @@
 
   import dmm_tb_pkg::*;
 
-  localparam string DESIGN_PATH = "foulard_dmm_tb.dut.";
+  localparam string DESIGN_SCOPE = ".dut.";
   localparam string MONITOR_NAME = ".u_gate_monitor";
 
   string gate;
   bit reported_idle = 1'b0;
   bit reported_starved = 1'b0;
+  bit reported_idle_access = 1'b0;
 
   function automatic bit starts_with(string text, string prefix);
     return text.len() >= prefix.len() && text.substr(0, prefix.len() - 1) == prefix;
@@ -24,6 +25,11 @@
     return starts_with(name, "u_seq.") || starts_with(name, "u_apb.");
   endfunction
 
+  // A core-register access in idle also clocks the crossing's core end
+  function automatic bit runs_in_idle_access(string name);
+    return runs_in_idle(name) || starts_with(name, "u_cdc.");
+  endfunction
+
   // A triangle pass that waits for triangles also clocks the memory groups
   // that it owns, whose gates follow the sequencer's owner flags. After the
   // clock tree each macro of a group has a copy of the group's gate, named
@@ -34,7 +40,7 @@
   endfunction
 
   // gate name below the design: the path up to this monitor, whose own scope
-  // names differ between simulators
+  // names differ between simulators, after the bench's dut
   initial begin
     string path;
     path = $sformatf("%m");
@@ -45,8 +51,12 @@
         break;
       end
     end
-    if (starts_with(gate, DESIGN_PATH))
-      gate = gate.substr(DESIGN_PATH.len(), gate.len() - 1);
+    for (int cut = 0; cut + DESIGN_SCOPE.len() <= gate.len(); cut++) begin
+      if (gate.substr(cut, cut + DESIGN_SCOPE.len() - 1) == DESIGN_SCOPE) begin
+        gate = gate.substr(cut + DESIGN_SCOPE.len(), gate.len() - 1);
+        break;
+      end
+    end
     gates_watched++;
   end
 
@@ -56,6 +66,11 @@
       gates_clocked++;
       $error("idle stretch: clock gate %s clocks (enable %b, test enable %b)", gate, enable, test_enable);
     end
+    if (gate_watch == WATCH_IDLE_ACCESS && !runs_in_idle_access(gate) && !reported_idle_access) begin
+      reported_idle_access = 1'b1;
+      gates_clocked++;
+      $error("register access in idle: clock gate %s clocks (enable %b, test enable %b)", gate, enable, test_enable);
+    end
     if (gate_watch == WATCH_STARVED && !runs_while_starved(gate) && !reported_starved) begin
       reported_starved = 1'b1;
       gates_clocked++;
@@ -67,8 +82,9 @@
 endmodule
 
 // Every clock gate of the kit that the netlists may hold, LVT and RVT. The
-// project's gate check compiles this file with the top bench; sign-off's bench
-// leaves it out, because a bind into the design's cells reaches inside it.
+// project's gate check compiles this file with the top bench, and its run of
+// the stop bench with that bench; sign-off's bench leaves it out, because a
+// bind into the design's cells reaches inside it.
 bind ICGx1_ASAP7_75t_L dmm_gate_monitor u_gate_monitor (.enable(ENA), .test_enable(SE), .gated_clock(GCLK));
 bind ICGx2_ASAP7_75t_L dmm_gate_monitor u_gate_monitor (.enable(ENA), .test_enable(SE), .gated_clock(GCLK));
 bind ICGx2p67DC_ASAP7_75t_L dmm_gate_monitor u_gate_monitor (.enable(ENA), .test_enable(SE), .gated_clock(GCLK));
--- a/tb/dmm_tb_pkg.sv
+++ b/tb/dmm_tb_pkg.sv
@@ -9,7 +9,7 @@
   localparam logic [11:0] ADDR_STATUS = 12'h008;
   localparam logic [11:0] ADDR_ERRORS = 12'h00C;
   localparam logic [11:0] ADDR_CLUSTERS = 12'h010;
-  localparam logic [31:0] ID_VALUE = 32'h444D4D02;
+  localparam logic [31:0] ID_VALUE = 32'h444D4D03;
 
   localparam int GRID_MAX = (1 << 21) - 1;
   localparam int LEAVES = 64;
@@ -39,7 +39,8 @@
   typedef enum int {
     WATCH_NONE,
     WATCH_IDLE,
-    WATCH_STARVED
+    WATCH_STARVED,
+    WATCH_IDLE_ACCESS
   } gate_watch_t;
 
   gate_watch_t gate_watch = WATCH_NONE;
--- a/tb/unit/dmm_cdc_tb.sv
+++ b/tb/unit/dmm_cdc_tb.sv
@@ -311,7 +311,7 @@
           break;
         end
       end
-      expect_okay(1'b0, ADDRESS_ID, '0, 32'h444D4D02);
+      expect_okay(1'b0, ADDRESS_ID, '0, 32'h444D4D03);
       wait_core_running();
       expect_okay(1'b1, ADDRESS_CLUSTERS, value, '0);
       expect_okay(1'b0, ADDRESS_CLUSTERS, '0, value);
@@ -399,7 +399,7 @@
     rst_n = 1'b1;
     presetn = 1'b1;
     @(posedge pclk);
-    expect_okay(1'b0, ADDRESS_ID, '0, 32'h444D4D02);
+    expect_okay(1'b0, ADDRESS_ID, '0, 32'h444D4D03);
     wait_core_running();
 
     // registers and decode
@@ -407,7 +407,7 @@
     expect_okay(1'b1, ADDRESS_ERRORS, 32'h0000_0123, '0);
     expect_okay(1'b0, ADDRESS_ERRORS, '0, 32'h0000_0123);
     expect_okay(1'b1, ADDRESS_ID, 32'hFFFF_FFFF, '0);
-    expect_okay(1'b0, ADDRESS_ID, '0, 32'h444D4D02);
+    expect_okay(1'b0, ADDRESS_ID, '0, 32'h444D4D03);
     apb_access(1'b0, 12'h014, '0, done, error, read_data, seen);
     if (!done || !error) begin
       fail("unmapped read without pslverr");
--- a/tests/bench/dmm_stop_tb.sv
+++ b/tests/bench/dmm_stop_tb.sv
@@ -121,6 +121,11 @@
   localparam logic [31:0] CONTROL_STOP_ON_ERROR = 32'h4;
   localparam logic [31:0] CONTROL_RUN_AND_STOP = CONTROL_ENABLE | CONTROL_STOP_ON_ERROR;
 
+  // ERRORS fields
+  localparam logic [31:0] ERRORS_RECORDS = 32'h1FF;
+  localparam logic [31:0] ERRORS_STOPPED = 32'h200;
+  localparam logic [31:0] ERRORS_ALL = ERRORS_RECORDS | ERRORS_STOPPED;
+
   // case set, as the generator writes it, with the model's stops
   logic [127:0] vtx_mem [VTX_DEPTH];
   logic [63:0] tri_mem [TRI_DEPTH];
@@ -494,10 +499,46 @@
     end while (status[0]);
   endtask
 
+  // polls STATUS until it reads idle
+  task automatic wait_idle(input int limit_cycles, input string what);
+    logic [31:0] status;
+    longint start;
+    start = cycle;
+    do begin
+      apb_checked(1'b0, ADDR_STATUS, 32'h0, 0, what, status);
+      if (cycle - start > limit_cycles) begin
+        fail($sformatf("%s: STATUS reads 0x%08h, not idle, after %0d cycles", what, status, limit_cycles));
+        return;
+      end
+    end while (status[1:0] != 2'b10);
+  endtask
+
+  // Clock gates that ran in a watched stretch, reported by the gate monitors
+  // that the project's own run binds. Sign-off's runs bind none, since its
+  // bench may not reach inside the design; +watch_gates makes a run without
+  // one fail.
+  task automatic check_gate_watch(string stretch);
+    if (gates_watched == 0) begin
+      if ($test$plusargs("watch_gates"))
+        fail($sformatf("%s: no clock gate is watched", stretch));
+      else
+        note($sformatf("%s: clock gates not watched, no gate monitor is bound", stretch));
+      return;
+    end
+    note($sformatf("%s: %0d clock gates watched, %0d clocked where they must not", stretch, gates_watched,
+                   gates_clocked));
+    if (gates_clocked != 0)
+      fail($sformatf("%s: %0d clock gates clocked", stretch, gates_clocked));
+  endtask
+
   // nothing of the waiting cluster leaves the block while it is stopped
   localparam int STOPPED_WATCH_CYCLES = 1500;
   localparam int SKID_BEATS = 2;
 
+  // idle stretch after a stop with no cluster behind it
+  localparam int IDLE_SETTLE_CYCLES = 100;
+  localparam int IDLE_WATCH_CYCLES = 400;
+
   int clusters_offset = 0;
 
   // Checks a stop after flagged cluster r whose end record has been received:
@@ -520,7 +561,8 @@
       fail($sformatf("%s: STATUS reads 0x%08h while stopped with a cluster waiting, expected neither busy nor idle",
                      what, status));
     expect_register(ADDR_CONTROL, control, CORE_WAIT_BOUND, {what, ": CONTROL at the stop"});
-    expect_register(ADDR_ERRORS, o_stop_errors[r % set_results], CORE_WAIT_BOUND, {what, ": ERRORS at the stop"});
+    expect_register(ADDR_ERRORS, o_stop_errors[r % set_results] | ERRORS_STOPPED, CORE_WAIT_BOUND,
+                    {what, ": ERRORS at the stop"});
     expect_register(ADDR_CLUSTERS, clusters_offset + clusters_model(r), CORE_WAIT_BOUND,
                     {what, ": CLUSTERS at the stop"});
     note($sformatf("%s: stopped after cluster %0d with cluster %0d waiting (%0d of its triangle beats taken)", what,
@@ -529,9 +571,10 @@
 
   longint resume_cycle = 0;
 
-  // the rest of the software sequence: clear ERRORS, then write enable 1
+  // the rest of the software sequence: clear ERRORS with 0x3FF, then write enable 1
   task automatic resume(input string what);
-    write_register(ADDR_ERRORS, 32'h1FF, {what, ": ERRORS clear"});
+    write_register(ADDR_ERRORS, ERRORS_ALL, {what, ": ERRORS clear"});
+    expect_register(ADDR_ERRORS, 32'h0, CORE_WAIT_BOUND, {what, ": ERRORS after the clear with 0x3FF"});
     resume_cycle = cycle;
     write_register(ADDR_CONTROL, CONTROL_RUN_AND_STOP, {what, ": CONTROL resume"});
   endtask
@@ -619,7 +662,9 @@
     expect_register(ADDR_CLUSTERS, 32'd6, CORE_WAIT_BOUND, "CLUSTERS at the end");
   endtask
 
-  // E2: the resume sequence, then a second flagged cluster
+  // E2: a resume, then a second flagged cluster. The first stop is cleared as
+  // a driver of releases 1.2 and 1.3 clears it, with 0x1FF, which leaves
+  // stopped set; the second clears stopped alone, then the rest.
   task automatic test_resume();
     load_set("stop_resume");
     write_register(ADDR_CONTROL, CONTROL_RUN_AND_STOP, "CONTROL stop_on_error");
@@ -629,7 +674,17 @@
       what = $sformatf("E2 stop %0d, after cluster %0d", stop, stop);
       wait_done(stop, 8000, what);
       check_stopped(stop, CONTROL_STOP_ON_ERROR, what);
-      resume(what);
+      if (stop == 1) begin
+        write_register(ADDR_ERRORS, ERRORS_RECORDS, {what, ": ERRORS clear with 0x1FF"});
+        expect_register(ADDR_ERRORS, ERRORS_STOPPED, CORE_WAIT_BOUND, {what, ": ERRORS after the clear with 0x1FF"});
+        resume_cycle = cycle;
+        write_register(ADDR_CONTROL, CONTROL_RUN_AND_STOP, {what, ": CONTROL resume with stopped set"});
+      end else begin
+        write_register(ADDR_ERRORS, ERRORS_STOPPED, {what, ": ERRORS clear of bit 9"});
+        expect_register(ADDR_ERRORS, o_stop_errors[stop], CORE_WAIT_BOUND,
+                        {what, ": ERRORS after the clear of bit 9 alone"});
+        resume(what);
+      end
       check_resumed(stop + 1, what);
     end
     wait_drained(8000, "clusters after the two stops");
@@ -655,27 +710,39 @@
     expect_register(ADDR_ERRORS, 32'h0, CORE_WAIT_BOUND, "ERRORS at the end");
   endtask
 
-  // E4: a CONTROL write that the core applies at the stop edge
+  // E4: a CONTROL or ERRORS write that the core applies at the stop edge
   int next_pair = 0;
   longint p0_cycle = 0;
 
   // One trial on the next flagged and clean pair of stop_edge: from a pclk
-  // edge, the streams start after offset clk edges, and a CONTROL write of
-  // value (none when negative) starts pclk_delay pclk edges later. Returns
-  // whether the block stopped after the flagged cluster, with every check done
-  // and the block left idle with CONTROL at 0x5 and ERRORS clear.
-  task automatic trial(input int offset, input int value, input int pclk_delay, output bit stopped,
-                       output longint leaf_offset, input logic [31:0] prior = CONTROL_RUN_AND_STOP);
+  // edge, the streams start after offset clk edges, and a write of value to
+  // address (none when value is negative) starts pclk_delay pclk edges later.
+  // recorded is ERRORS.stopped as the trial must leave it. Returns whether the
+  // block stopped after the flagged cluster, with every check done and the
+  // block left idle with CONTROL at 0x5 and ERRORS clear.
+  task automatic trial(input int offset, input logic [11:0] address, input int value, input int pclk_delay,
+                       input bit recorded, output bit stopped, output longint leaf_offset,
+                       input logic [31:0] prior = CONTROL_RUN_AND_STOP);
     int r;
     string what;
+    string register_name;
     logic [31:0] data;
     logic [31:0] status;
+    logic [31:0] control;
+    logic [31:0] errors;
     bit error;
     int wait_states;
     r = next_pair;
     next_pair += 2;
+    if (address == ADDR_CONTROL)
+      register_name = "CONTROL";
+    else
+      register_name = "ERRORS";
     what = value < 0 ? $sformatf("trial at offset %0d with no write", offset)
-         : $sformatf("write of 0x%0h at offset %0d with CONTROL at 0x%0h before it", value, offset, prior);
+         : $sformatf("%s write of 0x%0h at offset %0d with CONTROL at 0x%0h before it", register_name, value, offset,
+                     prior);
+    control = value >= 0 && address == ADDR_CONTROL ? 32'(value) & CONTROL_RUN_AND_STOP : CONTROL_RUN_AND_STOP;
+    errors = o_stop_errors[r % set_results] | (recorded ? ERRORS_STOPPED : 32'h0);
     if (prior != CONTROL_RUN_AND_STOP)
       write_register(ADDR_CONTROL, prior, {what, ": CONTROL before the trial"});
     @(posedge pclk);
@@ -692,9 +759,9 @@
       begin
         if (value >= 0) begin
           repeat (pclk_delay) @(posedge pclk);
-          apb_access(1'b1, ADDR_CONTROL, 32'(value), data, error, wait_states);
+          apb_access(1'b1, address, 32'(value), data, error, wait_states);
           if (error || apb_aborted)
-            fail($sformatf("%s: the CONTROL write failed", what));
+            fail($sformatf("%s: the write failed", what));
         end
       end
     join
@@ -704,23 +771,23 @@
     idle(600);
     stopped = last_begun == r && triangles_taken(r + 1) <= SKID_BEATS;
     if (stopped) begin
-      expect_register(ADDR_CONTROL, value < 0 ? CONTROL_STOP_ON_ERROR : 32'(value) & CONTROL_STOP_ON_ERROR,
-                      CORE_WAIT_BOUND, {what, ": CONTROL while stopped"});
-      expect_register(ADDR_ERRORS, o_stop_errors[r % set_results], CORE_WAIT_BOUND, {what, ": ERRORS while stopped"});
+      expect_register(ADDR_CONTROL, control & CONTROL_STOP_ON_ERROR, CORE_WAIT_BOUND, {what, ": CONTROL while stopped"});
+      expect_register(ADDR_ERRORS, errors, CORE_WAIT_BOUND, {what, ": ERRORS while stopped"});
       expect_register(ADDR_CLUSTERS, clusters_offset + clusters_model(r), CORE_WAIT_BOUND,
                       {what, ": CLUSTERS while stopped"});
       resume(what);
       wait_done(r + 1, 3000, $sformatf("%s: loaded cluster %0d did not run after the resume, so it was flushed",
                                        what, r + 1));
-    end else if (value < 0) begin
+    end else if (value < 0 || address != ADDR_CONTROL) begin
       fail($sformatf("%s: the flagged cluster %0d did not stop the block", what, r));
       wait_done(r + 1, 3000, $sformatf("%s: cluster %0d", what, r + 1));
-      write_register(ADDR_ERRORS, 32'h1FF, {what, ": ERRORS clear"});
+      write_register(ADDR_ERRORS, ERRORS_ALL, {what, ": ERRORS clear"});
+      write_register(ADDR_CONTROL, CONTROL_RUN_AND_STOP, {what, ": CONTROL back to 0x5"});
     end else begin
       wait_done(r + 1, 3000, $sformatf("%s: cluster %0d", what, r + 1));
-      expect_register(ADDR_CONTROL, 32'(value) & CONTROL_RUN_AND_STOP, CORE_WAIT_BOUND,
-                      {what, ": CONTROL after the write"});
-      write_register(ADDR_ERRORS, 32'h1FF, {what, ": ERRORS clear"});
+      expect_register(ADDR_CONTROL, control, CORE_WAIT_BOUND, {what, ": CONTROL after the write"});
+      expect_register(ADDR_ERRORS, errors, CORE_WAIT_BOUND, {what, ": ERRORS after the clusters"});
+      write_register(ADDR_ERRORS, ERRORS_ALL, {what, ": ERRORS clear"});
       write_register(ADDR_CONTROL, CONTROL_RUN_AND_STOP, {what, ": CONTROL back to 0x5"});
     end
     if (stopped)
@@ -743,7 +810,7 @@
     write_register(ADDR_CONTROL, CONTROL_RUN_AND_STOP, "CONTROL stop_on_error");
 
     // the stop edge against the pclk edge that starts a trial, from the leaf records
-    trial(0, -1, 0, stopped, leaf_offset);
+    trial(0, ADDR_CONTROL, -1, 0, 1'b1, stopped, leaf_offset);
     if (!stopped)
       fail("E4: the flagged cluster of the first trial did not stop the block");
     pclk_delay = int'(leaf_offset / 9) + 1;
@@ -751,10 +818,10 @@
     // Offsets bracket the stop edge: at offset 0 the write lands after it, at
     // the highest offset before it. A write of 0x7 leaves the block stopped
     // exactly when the core applies it at or before the stop edge.
-    trial(0, 7, pclk_delay, stopped, leaf_offset);
+    trial(0, ADDR_CONTROL, 7, pclk_delay, 1'b1, stopped, leaf_offset);
     if (stopped)
       fail("E4: a write of 0x7 at offset 0 lands at or before the stop edge; the sweep does not bracket it");
-    trial(HIGHEST_OFFSET, 7, pclk_delay, stopped, leaf_offset);
+    trial(HIGHEST_OFFSET, ADDR_CONTROL, 7, pclk_delay, 1'b1, stopped, leaf_offset);
     if (!stopped)
       fail($sformatf("E4: a write of 0x7 at offset %0d lands after the stop edge; the sweep does not bracket it",
                      HIGHEST_OFFSET));
@@ -762,7 +829,7 @@
     high = HIGHEST_OFFSET;
     while (high - low > 1 && error_count == 0) begin
       middle = (low + high) / 2;
-      trial(middle, 7, pclk_delay, stopped, leaf_offset);
+      trial(middle, ADDR_CONTROL, 7, pclk_delay, 1'b1, stopped, leaf_offset);
       if (stopped)
         high = middle;
       else
@@ -773,7 +840,7 @@
     // A write of 0x1 clears stop_on_error, so it stops the block only when the
     // core applies it at the stop edge itself: one edge earlier the stop is
     // off, one edge later the write resumes. So the write lands on the edge.
-    trial(high, 1, pclk_delay, stopped, leaf_offset);
+    trial(high, ADDR_CONTROL, 1, pclk_delay, 1'b1, stopped, leaf_offset);
     if (!stopped)
       fail($sformatf("E4: the write of 0x1 at offset %0d did not stop the block, so no write landed on the stop edge, or a write at the stop edge won over the stop",
                      high));
@@ -781,26 +848,32 @@
       note($sformatf("E4: at offset %0d the write lands on the stop edge", high));
 
     // the writes at the stop edge
-    trial(high, 7, pclk_delay, stopped, leaf_offset);
+    trial(high, ADDR_CONTROL, 7, pclk_delay, 1'b1, stopped, leaf_offset);
     if (!stopped)
       fail("E4: a write of 0x7 at the stop edge left enable at 1");
-    trial(high, 6, pclk_delay, stopped, leaf_offset);
+    trial(high, ADDR_CONTROL, 6, pclk_delay, 1'b1, stopped, leaf_offset);
     if (!stopped)
       fail("E4: a write of 0x6 at the stop edge left enable at 1");
 
     // one edge after the stop edge a write of enable 1 is the resume; one
     // edge before it a write of stop_on_error 0 turns the stop off
-    trial(high - 1, 7, pclk_delay, stopped, leaf_offset);
+    trial(high - 1, ADDR_CONTROL, 7, pclk_delay, 1'b1, stopped, leaf_offset);
     if (stopped)
       fail("E4: a write of 0x7 one edge after the stop edge did not resume the block");
-    trial(high + 1, 1, pclk_delay, stopped, leaf_offset);
+    trial(high + 1, ADDR_CONTROL, 1, pclk_delay, 1'b0, stopped, leaf_offset);
     if (stopped)
       fail("E4: a write of 0x1 one edge before the stop edge did not turn the stop off");
 
     // the stop takes stop_on_error from before the edge, not the written one
-    trial(high, 7, pclk_delay, stopped, leaf_offset, CONTROL_ENABLE);
+    trial(high, ADDR_CONTROL, 7, pclk_delay, 1'b0, stopped, leaf_offset, CONTROL_ENABLE);
     if (stopped)
       fail("E4: with stop_on_error at 0, a write of 0x7 at the stop edge stopped the block");
+
+    // A clear with 0x3FF at the stop edge leaves stopped set. One edge later
+    // it clears stopped; one edge earlier it comes first and the stop sets it.
+    trial(high, ADDR_ERRORS, ERRORS_ALL, pclk_delay, 1'b1, stopped, leaf_offset);
+    trial(high - 1, ADDR_ERRORS, ERRORS_ALL, pclk_delay, 1'b0, stopped, leaf_offset);
+    trial(high + 1, ADDR_ERRORS, ERRORS_ALL, pclk_delay, 1'b1, stopped, leaf_offset);
     expect_register(ADDR_CLUSTERS, next_pair, CORE_WAIT_BOUND, "CLUSTERS after the trials");
   endtask
 
@@ -854,7 +927,7 @@
     tri_position = 0;
     vtx_stop = 0;
     tri_stop = 0;
-    write_register(ADDR_ERRORS, 32'h1FF, "ERRORS clear");
+    write_register(ADDR_ERRORS, ERRORS_ALL, "ERRORS clear");
     write_register(ADDR_CONTROL, CONTROL_RUN_AND_STOP, "CONTROL write of 0x5");
     @(negedge clk);
     expected.push_back(0);
@@ -867,9 +940,10 @@
     tri_stop = triangle_end(1);
     wait_drained(6000, "flagged cluster after stop_on_error was cleared in its triangle pass");
     expect_register(ADDR_CONTROL, CONTROL_ENABLE, CORE_WAIT_BOUND, "CONTROL after the flagged cluster");
+    expect_register(ADDR_ERRORS, o_stop_errors[0], CORE_WAIT_BOUND, "ERRORS after the flagged cluster");
 
     // and set while the next one's triangles wait: it stops there
-    write_register(ADDR_ERRORS, 32'h1FF, "ERRORS clear");
+    write_register(ADDR_ERRORS, ERRORS_ALL, "ERRORS clear");
     @(negedge clk);
     expected.push_back(2);
     expected.push_back(3);
@@ -886,12 +960,15 @@
     wait_drained(6000, "clusters after the stop");
   endtask
 
-  // each reset alone while stopped, then an access in the first cycle after it
+  // each reset alone while stopped, then an access in the first cycle after
+  // it; then a stop with nothing behind it, cleared in idle
   task automatic test_resets_stopped();
     realtime reset_start;
     logic [31:0] data;
+    logic [31:0] status;
     bit error;
     int wait_states;
+    int okay_read;
     load_set("stop_edge");
     write_register(ADDR_CONTROL, CONTROL_RUN_AND_STOP, "CONTROL stop_on_error");
     send_results(0, 2);
@@ -914,19 +991,24 @@
     #(60.0 - ($realtime - reset_start));
     rst_n = 1'b1;
 
-    // a core-register read in the first pclk cycle may still see the core in
-    // reset and end with apb_pslverr; if it ends OKAY it reads the reset value
-    apb_access(1'b0, ADDR_CONTROL, 32'h0, data, error, wait_states);
-    if (apb_aborted)
-      fail("CONTROL read in the first pclk cycle after the core reset has no apb_pready");
-    else if (!error && data != CONTROL_ENABLE)
-      fail($sformatf("CONTROL reads 0x%08h in the first pclk cycle after the core reset, expected its reset value 0x1",
-                     data));
-    note($sformatf("CONTROL read in the first pclk cycle after the core reset ends %s",
-                   error ? "with apb_pslverr" : "OKAY"));
-    apb_access(1'b0, ADDR_STATUS, 32'h0, data, error, wait_states);
-    if (error || apb_aborted)
-      fail("STATUS read right after the core reset failed");
+    // ERRORS read back to back from the first pclk cycle on: reads that still
+    // see the core in reset end with apb_pslverr, and the first that ends OKAY
+    // reads the reset value, stopped cleared
+    okay_read = 0;
+    for (int n = 1; n <= 8 && okay_read == 0 && !apb_aborted; n++) begin
+      apb_access(1'b0, ADDR_ERRORS, 32'h0, data, error, wait_states);
+      if (apb_aborted) begin
+        fail("ERRORS read after the core reset has no apb_pready");
+      end else if (!error) begin
+        okay_read = n;
+        if (data != 32'h0)
+          fail($sformatf("ERRORS read %0d after the core reset reads 0x%08h, expected its reset value 0", n, data));
+      end
+    end
+    if (okay_read == 0 && !apb_aborted)
+      fail("none of 8 ERRORS reads after the core reset ended OKAY");
+    note($sformatf("ERRORS read from the first pclk cycle after the core reset: read %0d is the first to end OKAY",
+                   okay_read));
     wait_core_out_of_reset();
     expect_register(ADDR_CONTROL, CONTROL_ENABLE, CORE_WAIT_BOUND, "CONTROL after the core reset");
     expect_register(ADDR_ERRORS, 32'h0, CORE_WAIT_BOUND, "ERRORS after the core reset");
@@ -941,7 +1023,7 @@
 
     // APB reset alone: the core stays stopped and keeps its registers
     clusters_offset = -2;
-    write_register(ADDR_ERRORS, 32'h1FF, "ERRORS clear");
+    write_register(ADDR_ERRORS, ERRORS_ALL, "ERRORS clear");
     write_register(ADDR_CONTROL, CONTROL_RUN_AND_STOP, "CONTROL stop_on_error");
     send_results(4, 2);
     wait_done(4, 4000, "flagged cluster 4");
@@ -951,9 +1033,9 @@
     presetn = 1'b0;
     #60;
     presetn = 1'b1;
-    expect_register(ADDR_CONTROL, CONTROL_STOP_ON_ERROR, RESET_WAIT_BOUND + CORE_WAIT_BOUND,
-                    "CONTROL read in the first cycle after the APB reset");
-    expect_register(ADDR_ERRORS, o_stop_errors[4], CORE_WAIT_BOUND, "ERRORS after the APB reset");
+    expect_register(ADDR_ERRORS, o_stop_errors[4] | ERRORS_STOPPED, RESET_WAIT_BOUND + CORE_WAIT_BOUND,
+                    "ERRORS read in the first cycle after the APB reset");
+    expect_register(ADDR_CONTROL, CONTROL_STOP_ON_ERROR, CORE_WAIT_BOUND, "CONTROL after the APB reset");
     expect_register(ADDR_CLUSTERS, 32'd3, CORE_WAIT_BOUND, "CLUSTERS after the APB reset");
     expect_register(ADDR_ID, ID_VALUE, 0, "ID after the APB reset");
     idle(STOPPED_WATCH_CYCLES);
@@ -962,7 +1044,33 @@
     resume("stop across the APB reset");
     check_resumed(5, "stop across the APB reset");
     wait_drained(6000, "cluster 5 after the APB reset");
-    expect_register(ADDR_CLUSTERS, 32'd4, CORE_WAIT_BOUND, "CLUSTERS at the end");
+    expect_register(ADDR_CLUSTERS, 32'd4, CORE_WAIT_BOUND, "CLUSTERS after cluster 5");
+
+    // stopped with no cluster behind the flagged one, so the block goes idle
+    // and every unit gate closes; stopped is read and cleared in idle
+    send_results(6, 1);
+    wait_done(6, 4000, "flagged cluster 6 with no cluster behind it");
+    wait_idle(4000, "stop with no cluster behind it");
+    idle(IDLE_SETTLE_CYCLES);
+    @(negedge clk);
+    gate_watch = WATCH_IDLE;
+    idle(IDLE_WATCH_CYCLES);
+    @(negedge clk);
+    gate_watch = WATCH_IDLE_ACCESS;
+    expect_register(ADDR_ERRORS, o_stop_errors[6] | ERRORS_STOPPED, CORE_WAIT_BOUND, "ERRORS in idle after the stop");
+    write_register(ADDR_ERRORS, ERRORS_STOPPED, "ERRORS clear of bit 9 in idle");
+    expect_register(ADDR_ERRORS, o_stop_errors[6], CORE_WAIT_BOUND, "ERRORS after the clear of bit 9 in idle");
+    write_register(ADDR_ERRORS, ERRORS_ALL, "ERRORS clear with 0x3FF in idle");
+    expect_register(ADDR_ERRORS, 32'h0, CORE_WAIT_BOUND, "ERRORS after the clear with 0x3FF in idle");
+    expect_register(ADDR_CONTROL, CONTROL_STOP_ON_ERROR, CORE_WAIT_BOUND, "CONTROL in idle after the stop");
+    apb_checked(1'b0, ADDR_STATUS, 32'h0, 0, "STATUS after the accesses in idle", status);
+    if (status[1:0] != 2'b10)
+      fail($sformatf("STATUS reads 0x%08h after the accesses in idle, expected idle", status));
+    @(negedge clk);
+    gate_watch = WATCH_NONE;
+    check_gate_watch("stopped in idle");
+    write_register(ADDR_CONTROL, CONTROL_RUN_AND_STOP, "CONTROL resume in idle");
+    expect_register(ADDR_CLUSTERS, 32'd5, CORE_WAIT_BOUND, "CLUSTERS at the end");
   endtask
 
   // watchdog
--- a/tests/bench/gen_stop_cases.py
+++ b/tests/bench/gen_stop_cases.py
@@ -4,8 +4,10 @@
 Each set has the files of the top bench's case sets (vtx, tri, exp and idx,
 written by the model's own generator) and stop.hex: the stop_on_error
 value that the set is run with, the number of matched clusters, then for each
-matched cluster whether the block stops after it and the CLUSTERS and ERRORS
-values read at that stop, as the model's stop_sequence gives them.
+matched cluster whether the block stops after it and the CLUSTERS value and
+ERRORS bits 8:0 read at that stop, as the model's stop_sequence gives them.
+ERRORS bit 9 reads 1 at every stop and is left out, so the sets stay those of
+release 1.3.
 """
 
 import argparse
