--- a/rtl/tsa_pcr_update.sv
+++ b/rtl/tsa_pcr_update.sv
@@ -274,6 +274,19 @@
       discontinuity_error <= 1'b0;
       lock_lost           <= 1'b0;
       frequency_error     <= 1'b0;
+    end else if (sample_disc) begin
+      next_frequency      <= frequency;
+      next_phase          <= '0;
+      next_drift          <= '0;
+      phase_error         <= '0;
+      histogram_bin       <= '0;
+      histogram_count     <= 1'b0;
+      record_send         <= 1'b0;
+      accuracy_error      <= 1'b0;
+      repetition_error    <= 1'b0;
+      discontinuity_error <= 1'b0;
+      lock_lost           <= 1'b0;
+      frequency_error     <= 1'b0;
     end else if (check_lost_q) begin
       next_frequency      <= '0;
       next_phase          <= '0;
