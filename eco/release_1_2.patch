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
