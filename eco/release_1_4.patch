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
 
