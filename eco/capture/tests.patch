--- a/tb/bulbul_hr_tb.sv
+++ b/tb/bulbul_hr_tb.sv
@@ -135,6 +135,7 @@
   localparam int VECTORS_ZERO = 0;
   localparam int VECTORS_RANDOM = 1;
   localparam int VECTORS_MOTION = 2;
+  localparam int VECTORS_FULL = 7;
   localparam int VECTORS_EXTREME = 3;
   localparam int VECTORS_SMALL = 4;
   localparam int VECTORS_FINE = 5;
@@ -150,6 +151,7 @@
   localparam int ERROR_LONG_LINE = 3;
   localparam int ERROR_GAP = 4;
   localparam int ERROR_DROPPED_BEAT = 5;
+  localparam int ERROR_DROPPED_VECTOR = 6;
 
   localparam logic [11:0] ADDRESS_ID = 12'h000;
   localparam logic [11:0] ADDRESS_CTRL = 12'h004;
@@ -176,6 +178,9 @@
   // pixel cycles from a COMMIT to a sof that must take it
   localparam int SETTLE_CYCLES = 40;
 
+  // longest wait of a refill word that no rule holds back, a margin over the port's two-word buffer
+  localparam int REFILL_TAKE_LIMIT = 4;
+
 endpackage
 
 module bulbul_hr_tb;
@@ -325,6 +330,7 @@
   int next_frame_id = 0;
   bit pix_errored = 1'b1;
   bit pix_finished = 1'b1;
+  longint pix_finished_cycle = 0;
   bit in_line = 1'b0;
   int column = 0;
   int lines_done = 0;
@@ -374,6 +380,9 @@
   // A stream that took its next sof word while still matched becomes ahead only when the frame ends. The port's
   // two-word buffer may take the sof word and one more before the hold applies, never a third.
   function automatic void frame_finished(longint finished_cycle);
+    if (!pix_finished) begin
+      pix_finished_cycle = finished_cycle;
+    end
     pix_finished = 1'b1;
     for (int stream = 0; stream < 2; stream++) begin
       if (alignment[stream] == MATCHED && ahead_picture[stream] != null) begin
@@ -957,6 +966,22 @@
   int refill_short_line = 3;
   int refill_sent_serial[2] = '{0, 0};
 
+  // waits of refill words once the pixel stream has finished its frame
+  bit refill_wait_check = 1'b0;
+  int refill_waited[2] = '{0, 0};
+  int refill_longest_wait[2] = '{0, 0};
+  int refill_free_words[2] = '{0, 0};
+  bit refill_wait_reported[2] = '{1'b0, 1'b0};
+
+  // The last fetches of a finished frame are over within the latency. From then on no fetch holds the write
+  // buffer, so a stream is held only once it is ahead with lines 0 to 5 taken.
+  function automatic bit refill_free(int stream);
+    if (!refill_wait_check || !pix_finished || cycle < pix_finished_cycle + LATENCY) begin
+      return 1'b0;
+    end
+    return alignment[stream] != AHEAD || current_picture[stream].words.size() < 6 * WORDS_PER_LINE;
+  endfunction
+
   task automatic refill_driver(int stream);
     random_source source;
     int serial;
@@ -995,6 +1020,29 @@
         rf_next_sof = offering ? sof : source.next() % 2 == 1;
       end
 
+      // waits of a word that must be taken
+      if (offering && refill_free(stream)) begin
+        if (ready === 1'b1) begin
+          refill_free_words[stream]++;
+          refill_waited[stream] = 0;
+        end else begin
+          refill_waited[stream]++;
+          if (refill_waited[stream] > refill_longest_wait[stream]) begin
+            refill_longest_wait[stream] = refill_waited[stream];
+          end
+          if (refill_waited[stream] > REFILL_TAKE_LIMIT && !refill_wait_reported[stream]) begin
+            fail($sformatf("refill stream %0d left a word waiting %0d cycles, %0d cycles after frame %0d finished (pixel line %0d column %0d)",
+                           stream, refill_waited[stream], cycle - pix_finished_cycle, pix_frame, lines_done, column));
+            refill_wait_reported[stream] = 1'b1;
+          end
+        end
+      end else begin
+        refill_waited[stream] = 0;
+      end
+      if (!pix_finished) begin
+        refill_wait_reported[stream] = 1'b0;
+      end
+
       // the word is taken at the coming rising edge
       if (offering && ready === 1'b1) begin
         refill_taken(stream, data, sof, cycle);
@@ -1084,6 +1132,10 @@
         vx = pixel_random.range(-160, 160);
         vy = pixel_random.range(-32, 31);
       end
+      VECTORS_FULL: begin
+        vx = pixel_random.range(-512, 511);
+        vy = pixel_random.range(-32, 31);
+      end
       default: begin
       end
     endcase
@@ -1163,6 +1215,9 @@
         if (error_here && plan.error_kind == ERROR_DROPPED_EOL && x == length - 1) begin
           ip_beat = 1'b0;
         end
+        if (error_here && plan.error_kind == ERROR_DROPPED_VECTOR && x == plan.error_column) begin
+          mv_beat = 1'b0;
+        end
         if (error_here && plan.error_kind == ERROR_DROPPED_BEAT && x == plan.error_column) begin
           ip_beat = 1'b0;
         end
@@ -2243,6 +2298,62 @@
     check_counters("framing");
   endtask
 
+  task automatic run_capture();
+    hr_settings_t settings;
+    frame_plan_t plan;
+    frame_plan_t faulty;
+    int error_lines[4];
+    int error_kinds[4];
+    int taken_before[2];
+    int first_frame;
+    settings = SETTINGS_RESET;
+    settings.height = 10;
+    start_up(settings);
+    start_refill();
+    refill_wait_check = 1'b1;
+    plan = default_plan();
+    plan.lines = 10;
+    plan.line_gap = 0;
+    plan.occ_mode = OCC_ALL;
+    plan.vector_mode = VECTORS_FULL;
+    plan.blank_after = 1500;
+    first_frame = next_frame_id;
+
+    // line 3 without its eol, so that line 4 runs on from it and the error is seen at column 1,024
+    faulty = plan;
+    faulty.lines = 9;
+    faulty.error_kind = ERROR_LONG_LINE;
+    faulty.error_line = 3;
+    faulty.error_column = 2 * COLUMNS;
+    taken_before = refill_free_words;
+    $display("NOTE frame %0d: line 3 without eol, run on by line 4", next_frame_id);
+    send(faulty);
+    for (int stream = 0; stream < 2; stream++) begin
+      if (refill_free_words[stream] - taken_before[stream] < 6 * WORDS_PER_LINE) begin
+        fail($sformatf("bench: refill stream %0d took only %0d words after the run-on line finished the frame", stream,
+                       refill_free_words[stream] - taken_before[stream]));
+      end
+    end
+
+    // a dropped beat at column 0 of line l, right after the eol of line l - 1, whose block 127 is still processed
+    error_lines = '{1, 2, 8, 5};
+    error_kinds = '{ERROR_DROPPED_BEAT, ERROR_DROPPED_VECTOR, ERROR_DROPPED_BEAT, ERROR_DROPPED_VECTOR};
+    for (int k = 0; k < 4; k++) begin
+      faulty = plan;
+      faulty.error_kind = error_kinds[k];
+      faulty.error_line = error_lines[k];
+      faulty.error_column = 0;
+      $display("NOTE frame %0d: beat at column 0 of line %0d with %s low", next_frame_id, error_lines[k],
+               error_kinds[k] == ERROR_DROPPED_BEAT ? "ip_valid" : "mv_valid");
+      send(faulty);
+    end
+    drain();
+    require_resident(first_frame, next_frame_id - 1, "capture");
+    $display("NOTE refill words taken in finished frames %0d and %0d, longest waits %0d and %0d cycles",
+             refill_free_words[0], refill_free_words[1], refill_longest_wait[0], refill_longest_wait[1]);
+    check_counters("capture");
+  endtask
+
   task automatic run_align();
     frame_plan_t plan;
     int underrun_before;
@@ -2354,6 +2465,7 @@
       "registers": run_registers();
       "pixreset": run_pixreset();
       "fabreset": run_fabreset();
+      "capture": run_capture();
       "framing": run_framing();
       "align": run_align();
       "settings": run_settings();
