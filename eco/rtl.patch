--- a/rtl/hr_cand.sv
+++ b/rtl/hr_cand.sv
@@ -308,16 +308,16 @@
   // the new frame's values. Carrying them with the pixel keeps a later COMMIT, taken at a sof that
   // follows a framing error within a few cycles, away from the earlier frame's last pixels.
   logic [CAPTURE_STAGE:3][7:0] pixel_phase;
-  logic [LAST_STAGE+1:3][11:0] pixel_weights;
+  logic [LAST_STAGE+1:3][15:0] pixel_weights;
 
   always_ff @(posedge clk) begin
     pixel_phase <= {pixel_phase[CAPTURE_STAGE-1:3], pixel_config.phase};
-    pixel_weights <= {pixel_weights[LAST_STAGE:3], pixel_config.bonus, pixel_config.shift, pixel_config.base};
+    pixel_weights <= {pixel_weights[LAST_STAGE:3], pixel_config.cscale, pixel_config.bonus, pixel_config.shift, pixel_config.base};
   end
 
   always_comb begin
     aligned_config = '0;
-    {aligned_config.bonus, aligned_config.shift, aligned_config.base} = pixel_weights[LAST_STAGE+1];
+    {aligned_config.cscale, aligned_config.bonus, aligned_config.shift, aligned_config.base} = pixel_weights[LAST_STAGE+1];
   end
 
   assign delayed_valid = pixel_present[LAST_STAGE];
--- a/rtl/hr_match.sv
+++ b/rtl/hr_match.sv
@@ -25,6 +25,7 @@
 );
 
   localparam int SAD_BITS = 11;
+  localparam int SCORE_BITS = 12;
 
   // pixel control, one bit per stage
   logic [3:0] valid_stage;
@@ -98,34 +99,87 @@
     end
   end
 
-  // five-term sum
+  // chroma differences
+  // formed and stored as the luma differences are, for the chroma sample of each tap.
+  logic [N_CAND-1:0][4:0][8:0] chroma_difference_next;
+  logic [N_CAND-1:0][4:0][7:0] chroma_difference;
+  logic [N_CAND-1:0][4:0]      chroma_negative;
+
+  always_comb begin
+    for (int k = 0; k < N_CAND; k++) begin
+      for (int i = 0; i < 5; i++) begin
+        chroma_difference_next[k][i] = {1'b0, prev[k][i].c} - {1'b0, next[k][i].c};
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int k = 0; k < N_CAND; k++) begin
+      for (int i = 0; i < 5; i++) begin
+        chroma_difference[k][i] <= chroma_difference_next[k][i][7:0] ^ {8{chroma_difference_next[k][i][8]}};
+        chroma_negative[k][i] <= chroma_difference_next[k][i][8];
+      end
+    end
+  end
+
+  // five-term sums
   logic [N_CAND-1:0][2:0]          negative_count;
   logic [N_CAND-1:0][SAD_BITS-1:0] sad_sum;
   logic [N_CAND-1:0][SAD_BITS-1:0] sad;
+  logic [N_CAND-1:0][2:0]          chroma_negative_count;
+  logic [N_CAND-1:0][SAD_BITS-1:0] chroma_sad_sum;
+  logic [N_CAND-1:0][SAD_BITS-1:0] chroma_sad;
 
   always_comb begin
     for (int k = 0; k < N_CAND; k++) begin
       negative_count[k] = '0;
       sad_sum[k] = '0;
+      chroma_negative_count[k] = '0;
+      chroma_sad_sum[k] = '0;
       for (int i = 0; i < 5; i++) begin
         negative_count[k] = negative_count[k] + 3'(luma_negative[k][i]);
         sad_sum[k] = sad_sum[k] + SAD_BITS'(luma_difference[k][i]);
+        chroma_negative_count[k] = chroma_negative_count[k] + 3'(chroma_negative[k][i]);
+        chroma_sad_sum[k] = chroma_sad_sum[k] + SAD_BITS'(chroma_difference[k][i]);
       end
       sad_sum[k] = sad_sum[k] + SAD_BITS'(negative_count[k]);
+      chroma_sad_sum[k] = chroma_sad_sum[k] + SAD_BITS'(chroma_negative_count[k]);
     end
   end
 
   always_ff @(posedge clk) begin
     sad <= sad_sum;
+    chroma_sad <= chroma_sad_sum;
+  end
+
+  // chroma scale
+  // CSCALE loads as the sof pixel enters the sum stage, a cycle ahead of the other settings,
+  // because the score stage after it scales the chroma sum.
+  logic [3:0] cscale;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      cscale <= CONFIG_RESET.cscale;
+    end else if (sof_stage[0]) begin
+      cscale <= frame_config.cscale;
+    end
   end
 
   // score
-  // the score equals the sum in the base, and this stage leaves room for the chroma term
-  // of the final revision.
-  logic [N_CAND-1:0][SAD_BITS-1:0] score;
+  // the score stage, which only delays the sum in the base, adds the scaled chroma sum.
+  logic [N_CAND-1:0][14:0]           chroma_product;
+  logic [N_CAND-1:0][SCORE_BITS-1:0] score_next;
+  logic [N_CAND-1:0][SCORE_BITS-1:0] score;
+
+  always_comb begin
+    for (int k = 0; k < N_CAND; k++) begin
+      chroma_product[k] = 15'(cscale) * 15'(chroma_sad[k]);
+      score_next[k] = SCORE_BITS'(sad[k]) + SCORE_BITS'(chroma_product[k] >> 4);
+    end
+  end
 
   always_ff @(posedge clk) begin
-    score <= sad;
+    score <= score_next;
   end
 
   // frame settings
--- a/rtl/hr_pkg.sv
+++ b/rtl/hr_pkg.sv
@@ -44,6 +44,7 @@
 
   // settings that cross into the pixel domain as one snapshot
   typedef struct packed {
+    logic [3:0] cscale;
     logic enable;
     logic [7:0] phase;
     logic [10:0] height;
@@ -53,6 +54,7 @@
   } config_t;
 
   localparam config_t CONFIG_RESET = '{
+    cscale: 4'd0,
     enable: 1'b1,
     phase: 8'd128,
     height: 11'd1080,
--- a/rtl/hr_regs.sv
+++ b/rtl/hr_regs.sv
@@ -23,7 +23,19 @@
   input  counters_t   counters
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4842_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4842_0101;
+
+  // The revision byte comes from tie cells that are kept through the flow,
+  // so that a change in metal alone can give a new revision its own ID.
+  logic [7:0] id_revision;
+
+  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : id_bit
+    tie_cell #(
+      .VALUE (ID_VALUE[bit_index])
+    ) u_tie (
+      .level (id_revision[bit_index])
+    );
+  end
 
   // word addresses
   localparam logic [9:0] WORD_ID     = 10'h000;
@@ -54,6 +66,7 @@
   logic write_phase;
   logic write_height;
   logic write_weight;
+  logic write_cscale;
   logic write_status;
 
   // address phase
@@ -72,12 +85,12 @@
   always_comb begin
     read_value = 32'd0;
     case (word)
-      WORD_ID:     read_value = ID_VALUE;
+      WORD_ID:     read_value = {ID_VALUE[31:8], id_revision};
       WORD_CTRL:   read_value = {31'd0, staging.enable};
       WORD_PHASE:  read_value = {24'd0, staging.phase};
       WORD_HEIGHT: read_value = {21'd0, staging.height};
       WORD_WEIGHT: read_value = {20'd0, staging.bonus, staging.shift, staging.base};
-      WORD_CSCALE: read_value = 32'd0;
+      WORD_CSCALE: read_value = {28'd0, staging.cscale};
       WORD_COMMIT: read_value = {31'd0, busy_seen};
       WORD_STATUS: read_value = {29'd0, cancelled_flag, pixel_reset_flag, pix_in_reset};
       WORD_COUNT0: read_value = {counters.dropped, counters.framing};
@@ -97,6 +110,7 @@
       write_phase <= 1'b0;
       write_height <= 1'b0;
       write_weight <= 1'b0;
+      write_cscale <= 1'b0;
       write_status <= 1'b0;
       commit <= 1'b0;
     end else begin
@@ -107,6 +121,7 @@
       write_phase <= write_accepted & (word == WORD_PHASE);
       write_height <= write_accepted & (word == WORD_HEIGHT);
       write_weight <= write_accepted & (word == WORD_WEIGHT);
+      write_cscale <= write_accepted & (word == WORD_CSCALE);
       write_status <= write_accepted & (word == WORD_STATUS);
       commit <= write_accepted & (word == WORD_COMMIT);
     end
@@ -131,6 +146,9 @@
         staging.shift <= ahb_wdata[7:4];
         staging.bonus <= ahb_wdata[11:8];
       end
+      if (write_cscale) begin
+        staging.cscale <= ahb_wdata[3:0];
+      end
     end
   end
 
--- /dev/null
+++ b/rtl/tie_cell.sv
@@ -0,0 +1,19 @@
+module tie_cell #(
+  parameter logic VALUE = 1'b0
+) (
+  output logic level
+);
+
+  if (VALUE) begin : g_tie
+    (* dont_touch = "true" *)
+    sg13g2_tiehi u_cell (
+      .L_HI (level)
+    );
+  end else begin : g_tie
+    (* dont_touch = "true" *)
+    sg13g2_tielo u_cell (
+      .L_LO (level)
+    );
+  end
+
+endmodule
