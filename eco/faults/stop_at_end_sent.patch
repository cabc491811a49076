This patch is a deliberate test bug, not a design change: the stop clears
enable at the edge that sends the end record of a flagged cluster (when ERRORS
and CLUSTERS update), not at the edge that loads the end-record register. make
test-eco-bench-faults applies it to a copy of the patched RTL and expects the
back_to_back run of the stop bench to fail.
Run: back_to_back
Message: triangle beats of cluster 2 taken after the stop at cluster 1
--- a/rtl/dmm_seq.sv
+++ b/rtl/dmm_seq.sv
@@ -524,7 +524,8 @@
   assign end_flagged = active_off_grid | active_header_error | active_index_error | accum_count_saturated
                      | active_overflow | active_vertex_framing | active_triangle_framing
                      | active_displacement | |shell_pass_faces;
-  assign stop = control_stop_on_error & end_s & end_flagged;
+  assign stop = control_stop_on_error & retired & (end_off_grid | end_header_error | end_index_error
+                | end_count_saturated | end_overflow | end_framing | end_displacement | |end_faces);
 
   always_ff @(posedge clk) begin
     if (rst) begin
