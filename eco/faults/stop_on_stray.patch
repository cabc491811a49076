This patch is a deliberate test bug, not a design change: a stray beat between
clusters also stops the block. make test-eco-bench-faults applies it to a copy
of the patched RTL and expects the stray_and_drop run of the stop bench to
fail.
Run: stray_and_drop
Message: the flagged cluster after the stray triangle beat and the dropped cluster: not seen within
--- a/rtl/dmm_seq.sv
+++ b/rtl/dmm_seq.sv
@@ -524,7 +524,7 @@
   assign end_flagged = active_off_grid | active_header_error | active_index_error | accum_count_saturated
                      | active_overflow | active_vertex_framing | active_triangle_framing
                      | active_displacement | |shell_pass_faces;
-  assign stop = control_stop_on_error & end_s & end_flagged;
+  assign stop = control_stop_on_error & ((end_s & end_flagged) | intake_stray_beat | tri_stray_beat);
 
   always_ff @(posedge clk) begin
     if (rst) begin
