--- a/model/dmm_model.py
+++ b/model/dmm_model.py
@@ -531,6 +531,64 @@
     return bits
 
 
+# registers
+
+ID_VALUE = 0x444D4D02
+CONTROL_ENABLE = 1 << 0
+CONTROL_FLUSH = 1 << 1
+CONTROL_STOP_ON_ERROR = 1 << 2
+CONTROL_RESET = CONTROL_ENABLE
+END_RECORD_FLAGS = ((1 << 13) - 1) << 93
+
+
+def end_flagged(end_record):
+    """True when an end record carries an unbounded face or any of its seven flags."""
+    return bool(end_record & END_RECORD_FLAGS)
+
+
+def control_edge(control, busy, end_loaded=None, write=None):
+    """CONTROL after one clk edge: return (control, flush, stop).
+
+    control is the register before the edge as read (enable, stop_on_error),
+    busy is the core's busy before the edge, end_loaded the end record that the
+    edge loads into the end-record register (None for none), and write the
+    CONTROL value that the core applies at the edge (None for none). The stop
+    wins over the written enable; stop_on_error takes the written value; the
+    flush is judged on the written enable and on busy before the edge.
+    """
+    stop = bool(control & CONTROL_STOP_ON_ERROR) and end_loaded is not None and end_flagged(end_loaded)
+    value = control & (CONTROL_ENABLE | CONTROL_STOP_ON_ERROR)
+    flush = False
+    if write is not None:
+        value = write & (CONTROL_ENABLE | CONTROL_STOP_ON_ERROR)
+        flush = bool(write & CONTROL_FLUSH) and not (write & CONTROL_ENABLE) and not busy
+    if stop:
+        value &= ~CONTROL_ENABLE
+    return value, flush, stop
+
+
+def stop_sequence(end_records, errors_before, stop_on_error):
+    """Where a run of matched clusters stops, with software that resumes after each stop.
+
+    end_records holds each matched cluster's end record in order, and
+    errors_before the ERRORS bits of stray beats and dropped clusters between
+    the cluster before it and itself. At each stop software waits for busy 0,
+    reads ERRORS and CLUSTERS, clears ERRORS and writes enable 1. Return, for
+    each cluster, None when the block goes on after it, else the pair
+    (CLUSTERS, ERRORS) read at its stop, CLUSTERS counted from the first cluster.
+    """
+    result = []
+    errors = 0
+    for number, (end_record, before) in enumerate(zip(end_records, errors_before)):
+        errors |= before | errors_bits(end_record)
+        if stop_on_error and end_flagged(end_record):
+            result.append((number + 1, errors))
+            errors = 0
+        else:
+            result.append(None)
+    return result
+
+
 # exact reference
 
 def reference_directions(exact, triangles, valid, count):
--- a/rtl/dmm_apb.sv
+++ b/rtl/dmm_apb.sv
@@ -29,7 +29,7 @@
   input  logic        response_error
 );
 
-  localparam logic [31:0] IDENTIFICATION = 32'h444D4D01;
+  localparam logic [31:0] IDENTIFICATION = 32'h444D4D02;
   localparam logic [9:0] ADDRESS_ID = 10'd0;
   localparam logic [9:0] ADDRESS_STATUS = 10'd2;
 
--- a/rtl/dmm_seq.sv
+++ b/rtl/dmm_seq.sv
@@ -513,14 +513,33 @@
   assign errors_new[7] = retired & |end_faces;
   assign errors_new[8] = drop_vertex | drop_triangle;
 
+  // stop on error: the edge that loads the end-record register of a cluster
+  // with any flag set also clears enable, from the same flag inputs, so no
+  // cluster starts after the flagged one; a control write at that edge takes
+  // stop_on_error and loses enable to the stop
+  logic control_stop_on_error;
+  logic end_flagged;
+  logic stop;
+
+  assign end_flagged = active_off_grid | active_header_error | active_index_error | accum_count_saturated
+                     | active_overflow | active_vertex_framing | active_triangle_framing
+                     | active_displacement | |shell_pass_faces;
+  assign stop = control_stop_on_error & end_s & end_flagged;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       control_enable <= 1'b1;
+      control_stop_on_error <= 1'b0;
       errors <= '0;
     end else begin
-      if (write_control) begin
+      if (stop) begin
+        control_enable <= 1'b0;
+      end else if (write_control) begin
         control_enable <= creg_write_data[0];
       end
+      if (write_control) begin
+        control_stop_on_error <= creg_write_data[2];
+      end
       errors <= (errors & ~errors_cleared) | errors_new;
     end
   end
@@ -544,7 +563,7 @@
   end
 
   // register read
-  assign creg_read_data = ({32{access_control}} & {31'd0, control_enable})
+  assign creg_read_data = ({32{access_control}} & {29'd0, control_stop_on_error, 1'b0, control_enable})
                         | ({32{access_errors}} & {23'd0, errors})
                         | ({32{access_clusters}} & clusters);
   assign creg_error = ~(access_control | access_errors | access_clusters);
--- a/tb/dmm_tb_pkg.sv
+++ b/tb/dmm_tb_pkg.sv
@@ -9,7 +9,7 @@
   localparam logic [11:0] ADDR_STATUS = 12'h008;
   localparam logic [11:0] ADDR_ERRORS = 12'h00C;
   localparam logic [11:0] ADDR_CLUSTERS = 12'h010;
-  localparam logic [31:0] ID_VALUE = 32'h444D4D01;
+  localparam logic [31:0] ID_VALUE = 32'h444D4D02;
 
   localparam int GRID_MAX = (1 << 21) - 1;
   localparam int LEAVES = 64;
--- a/tb/foulard_dmm_tb.sv
+++ b/tb/foulard_dmm_tb.sv
@@ -1513,7 +1513,7 @@
     expect_register(ADDR_CLUSTERS, 32'hFFFF_FFFF, 32'h0, "CLUSTERS after a write");
 
     // reserved bits read 0 and ignore writes
-    apb_write(ADDR_CONTROL, 32'hFFFF_FFFD);
+    apb_write(ADDR_CONTROL, 32'hFFFF_FFF9);
     expect_register(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h1, "CONTROL after writing ones to reserved bits");
     apb_write(ADDR_ERRORS, 32'hFFFF_FE00);
     expect_register(ADDR_ERRORS, 32'hFFFF_FFFF, 32'h0, "ERRORS after writing ones to reserved bits");
--- a/tb/unit/dmm_cdc_tb.sv
+++ b/tb/unit/dmm_cdc_tb.sv
@@ -311,7 +311,7 @@
           break;
         end
       end
-      expect_okay(1'b0, ADDRESS_ID, '0, 32'h444D4D01);
+      expect_okay(1'b0, ADDRESS_ID, '0, 32'h444D4D02);
       wait_core_running();
       expect_okay(1'b1, ADDRESS_CLUSTERS, value, '0);
       expect_okay(1'b0, ADDRESS_CLUSTERS, '0, value);
@@ -399,7 +399,7 @@
     rst_n = 1'b1;
     presetn = 1'b1;
     @(posedge pclk);
-    expect_okay(1'b0, ADDRESS_ID, '0, 32'h444D4D01);
+    expect_okay(1'b0, ADDRESS_ID, '0, 32'h444D4D02);
     wait_core_running();
 
     // registers and decode
@@ -407,7 +407,7 @@
     expect_okay(1'b1, ADDRESS_ERRORS, 32'h0000_0123, '0);
     expect_okay(1'b0, ADDRESS_ERRORS, '0, 32'h0000_0123);
     expect_okay(1'b1, ADDRESS_ID, 32'hFFFF_FFFF, '0);
-    expect_okay(1'b0, ADDRESS_ID, '0, 32'h444D4D01);
+    expect_okay(1'b0, ADDRESS_ID, '0, 32'h444D4D02);
     apb_access(1'b0, 12'h014, '0, done, error, read_data, seen);
     if (!done || !error) begin
       fail("unmapped read without pslverr");
