--- a/rtl/hr_cand.sv
+++ b/rtl/hr_cand.sv
@@ -458,7 +458,9 @@
       block_fetch <= 1'b0;
       half_toggle <= 1'b0;
     end else begin
-      candidate_valid <= pixel_present[CAPTURE_STAGE] & (32'(slot_index) < N_CAND)
+      // block_fetch stays from the last capture, so a pixel out of the frame
+      // (a skipped capture, or an error in its block) must not fetch with it
+      candidate_valid <= pixel_present[CAPTURE_STAGE] & pixel_framed[CAPTURE_STAGE] & (32'(slot_index) < N_CAND)
                        & (capture ? fetch_now : block_fetch);
       if (capture) begin
         block_fetch <= fetch_now;
