--- a/rtl/hr_cand.sv
+++ b/rtl/hr_cand.sv
@@ -267,6 +267,12 @@
 
   assign slot_index = pixel_column[CAPTURE_STAGE][2:0];
   assign capture = pixel_present[CAPTURE_STAGE] & (slot_index == 3'd0) & ~pixel_column[CAPTURE_STAGE][10];
+
+  // a frame at phase 0 is the previous frame, so it passes through
+  logic frame_enabled;
+
+  assign frame_enabled = pixel_config.enable & (pixel_config.phase != 8'd0);
+
   assign fetch_now = pixel_framed[CAPTURE_STAGE] & pixel_active[CAPTURE_STAGE];
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -286,7 +292,7 @@
     end else begin
       pixel_present <= {pixel_present[LAST_STAGE-1:2], beat & ~dropped};
       pixel_framed <= {pixel_framed[LAST_STAGE-1:2] & ~kill_mask, beat & beat_in_frame & ~line_error};
-      pixel_active <= {pixel_active[LAST_STAGE-1:3], pixel_config.enable & resident_now};
+      pixel_active <= {pixel_active[LAST_STAGE-1:3], frame_enabled & resident_now};
       pixel_occ <= {pixel_occ[LAST_STAGE-1:2], mv_taken & beat_occ};
       pixel_sof_flag <= {pixel_sof_flag[LAST_STAGE-1:2], sof_flag};
       pixel_eol_flag <= {pixel_eol_flag[LAST_STAGE-1:2], eol_flag};
--- a/rtl/hr_regs.sv
+++ b/rtl/hr_regs.sv
@@ -23,7 +23,7 @@
   input  counters_t   counters
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4842_0101;
+  localparam logic [31:0] ID_VALUE = 32'h4842_0102;
 
   // The revision byte comes from tie cells that are kept through the flow,
   // so that a change in metal alone can give a new revision its own ID.
