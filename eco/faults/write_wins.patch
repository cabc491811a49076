This patch is a deliberate test bug, not a design change: a CONTROL write at
the stop edge wins over the stop for enable, so the stop is lost. make
test-eco-bench-faults applies it to a copy of the patched RTL and expects the
write_at_stop run of the stop bench to fail.
Run: write_at_stop
Message: a write at the stop edge won over the stop
--- a/rtl/dmm_seq.sv
+++ b/rtl/dmm_seq.sv
@@ -532,10 +532,10 @@
       control_stop_on_error <= 1'b0;
       errors <= '0;
     end else begin
-      if (stop) begin
-        control_enable <= 1'b0;
-      end else if (write_control) begin
+      if (write_control) begin
         control_enable <= creg_write_data[0];
+      end else if (stop) begin
+        control_enable <= 1'b0;
       end
       if (write_control) begin
         control_stop_on_error <= creg_write_data[2];
