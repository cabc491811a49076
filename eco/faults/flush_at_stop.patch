This patch is a deliberate test bug, not a design change: a CONTROL write with
the flush bit at the stop edge flushes, as if judged on enable after the stop
and with the stopping cluster counted as done. make test-eco-bench-faults
applies it to a copy of the patched RTL and expects the write_at_stop run of
the stop bench to fail.
Run: write_at_stop
Message: did not run after the resume, so it was flushed
--- a/rtl/dmm_seq.sv
+++ b/rtl/dmm_seq.sv
@@ -277,7 +277,7 @@
       direction_pass_start <= start_d;
       shell_pass_start <= start_s;
       readout_start <= start_l;
-      flush <= flush_request;
+      flush <= flush_request | (write_control & creg_write_data[1] & stop);
       decision_hold <= {decision_hold[1:0], start_t | drop_vertex | drop_triangle | flush};
     end
   end
