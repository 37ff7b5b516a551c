--- a/model/hr_model_pkg.sv
+++ b/model/hr_model_pkg.sv
@@ -115,6 +115,11 @@
     candidates[7] = has_above && has_right ? current_above[2] : own;
   endfunction
 
+  // chroma term of the score, truncated towards zero
+  function automatic int chroma_term(int cscale, int csad);
+    return (cscale * csad) >> 4;
+  endfunction
+
   function automatic bit background(int k, bit side);
     return k == 1 || k == 5 || (k == 2 && !side) || (k == 3 && side);
   endfunction
@@ -190,6 +195,8 @@
     offsets_t offset[8];
     int sad[8];
     int csad[8];
+    int cterm[8];
+    int score[8];
     int weights[8];
     pixel_t medians[8];
     bit complete;
@@ -214,7 +221,6 @@
       offsets_t offset;
       int previous_row;
       int next_row;
-      int score;
       pixel_t previous_run[5];
       pixel_t next_run[5];
       offset = offsets(settings.phase, candidates[k]);
@@ -234,8 +240,9 @@
         trace.sad[k] += absolute(int'(previous_run[j + 2].y) - int'(next_run[j + 2].y));
         trace.csad[k] += absolute(int'(previous_run[j + 2].c) - int'(next_run[j + 2].c));
       end
-      score = trace.sad[k] + ((settings.cscale * trace.csad[k]) >> 4);
-      trace.weights[k] = weight(score, settings, background(k, side));
+      trace.cterm[k] = chroma_term(settings.cscale, trace.csad[k]);
+      trace.score[k] = trace.sad[k] + trace.cterm[k];
+      trace.weights[k] = weight(trace.score[k], settings, background(k, side));
       trace.medians[k] = median3(previous_run[2], next_run[2], interpolated);
     end
     trace.winner = weighted_median(trace.medians, trace.weights, count);
--- a/tb/bulbul_hr_tb.sv
+++ b/tb/bulbul_hr_tb.sv
@@ -75,6 +75,9 @@
     longint first_output;
     longint last_output;
     int processed;
+    int telling[int];
+    bit first_telling[int];
+    bit last_telling[int];
 
     function new(int id);
       this.id = id;
@@ -138,6 +141,7 @@
   localparam int VECTORS_EXTREME = 3;
   localparam int VECTORS_SMALL = 4;
   localparam int VECTORS_FINE = 5;
+  localparam int VECTORS_ROWS = 6;
 
   localparam int SIDE_LEFT = 0;
   localparam int SIDE_RIGHT = 1;
@@ -164,6 +168,23 @@
   localparam logic [11:0] ADDRESS_COUNT2 = 12'h028;
 
   localparam logic [31:0] ID_BASE = 32'h4842_0100;
+  localparam logic [31:0] ID_FINAL = 32'h4842_0101;
+
+  // latency of both revisions
+  localparam int SPECIFIED_LATENCY = 32;
+
+  // Row pictures for the chroma run. Every line is one uniform pixel, and the next frame is the previous one moved
+  // down by two lines, which the vector (0, 8) follows exactly at PHASE 128 while (0, 0) compares rows two lines
+  // apart. The steps between rows set, line by line and for Cb and Cr apart, the CSCALE from which the chroma term
+  // hands the pixel to the moving candidates under the reset WEIGHT, and every value from 1 to 15 is one of them.
+  // Lines 7 and 14 at CSCALE 11 and line 9 at CSCALE 5 stay below their Cb threshold only because the chroma term is
+  // truncated. Rows 13 and 14 are equal so that the moving candidates also match on line 15, and rows 0, 13 and 14
+  // hold the luma extremes, so that the moving candidates' median on lines 0 and 15 is never the still ones'.
+  localparam int ROW_Y[16] = '{0, 98, 100, 198, 200, 98, 110, 188, 170, 130, 140, 192, 200, 255, 255, 215};
+  localparam int ROW_CB[16] = '{128, 88, 167, 96, 163, 109, 113, 91, 124, 110, 84, 78, 91, 104, 104, 134};
+  localparam int ROW_CR[16] = '{128, 138, 141, 118, 102, 124, 117, 54, 122, 102, 22, 105, 38, 58, 58, 84};
+  localparam int NEXT_FIRST_ROW[3] = '{60, 28, 48};
+  localparam logic [15:0] ROW_MOTION = {6'd8, 10'd0};
 
   localparam int QUIET_FABRIC_CYCLES = 80;
   localparam int RESIDENCY_MARGIN = 100;
@@ -297,6 +318,9 @@
   bit final_revision = 1'b0;
   random_source pixel_random;
 
+  // other scales at which the chroma run scores a frame's pixels, by frame
+  int contrast_scales[int][$];
+
   function automatic void fail(string message);
     errors++;
     if (errors <= 25) begin
@@ -706,10 +730,10 @@
 
   function automatic void report_trace(beat_t beat, trace_t trace, vector_t candidates[8]);
     for (int k = 0; k < N_CAND; k++) begin
-      $display("  candidate %0d: vector (%0d, %0d) offsets p (%0d, %0d) n (%0d, %0d) sad %0d weight %0d median y %0d c %0d",
+      $display("  candidate %0d: vector (%0d, %0d) offsets p (%0d, %0d) n (%0d, %0d) sad %0d csad %0d score %0d weight %0d median y %0d c %0d",
                k, $signed(candidates[k].vx), $signed(candidates[k].vy), trace.offset[k].dxp, trace.offset[k].dyp,
-               trace.offset[k].dxn, trace.offset[k].dyn, trace.sad[k], trace.weights[k], trace.medians[k].y,
-               trace.medians[k].c);
+               trace.offset[k].dxn, trace.offset[k].dyn, trace.sad[k], trace.csad[k], trace.score[k], trace.weights[k],
+               trace.medians[k].y, trace.medians[k].c);
     end
     $display("  winner %0d, interpolated y %0d c %0d, side %0d", trace.winner, beat.interpolated.y,
              beat.interpolated.c, beat.side);
@@ -811,6 +835,32 @@
 
     processing_required = line.residency == RESIDENT || line.choice == PROCESSED;
     pass_allowed = !processing_required;
+
+    // the same pixel at other scales, on two columns in 16 and at the frame's first and last pixels
+    if (contrast_scales.exists(frame.id) && frame.alternatives == 1 && frame.settings[0].enable && processing_required
+        && (beat.column % 16 < 2 || (beat.line == 0 && beat.column == 0)
+            || (beat.line == frame.height - 1 && beat.column == COLUMNS - 1))) begin
+      int scales[$];
+      scales = contrast_scales[frame.id];
+      foreach (scales[i]) begin
+        hr_settings_t other;
+        trace_t other_trace;
+        other = frame.settings[0];
+        other.cscale = scales[i];
+        other_trace = processed_pixel(other, beat.line, beat.column, candidates, N_CAND, beat.side, beat.interpolated,
+                                      frame.pictures[0], frame.pictures[1]);
+        if (other_trace.value !== values[0]) begin
+          frame.telling[scales[i]] = frame.telling.exists(scales[i]) ? frame.telling[scales[i]] + 1 : 1;
+          if (beat.line == 0 && beat.column == 0) begin
+            frame.first_telling[scales[i]] = 1'b1;
+          end
+          if (beat.line == frame.height - 1 && beat.column == COLUMNS - 1) begin
+            frame.last_telling[scales[i]] = 1'b1;
+          end
+        end
+      end
+    end
+
     agrees_pass = pass_allowed && got === pass;
     agrees = '{1'b0, 1'b0};
     for (int a = first; a <= last; a++) begin
@@ -870,8 +920,8 @@
           latency = output_cycle - beat.cycle;
           if (measured_latency < 0) begin
             measured_latency = int'(latency);
-            if (latency != LATENCY) begin
-              fail($sformatf("latency %0d cycles, the specification gives %0d", latency, LATENCY));
+            if (latency != SPECIFIED_LATENCY) begin
+              fail($sformatf("latency %0d cycles, the specification gives %0d", latency, SPECIFIED_LATENCY));
             end
           end
           if (latency < measured_latency) begin
@@ -940,10 +990,34 @@
     return {8'(mix(u, v, seed + 7)), 8'(luma)};
   endfunction
 
+  bit row_pictures = 1'b0;
+
+  // line l of the next frame is line l - 2 of the previous one, except lines 0 and 1
+  function automatic logic [15:0] row_pixel(int stream, int line, int x);
+    int row;
+    int luma;
+    int chroma;
+    row = stream == 0 ? line : line - 2;
+    if (row < 0) begin
+      row = 0;
+    end
+    luma = ROW_Y[row];
+    chroma = x % 2 == 0 ? ROW_CB[row] : ROW_CR[row];
+    if (stream == 1 && line == 0) begin
+      luma = NEXT_FIRST_ROW[0];
+      chroma = x % 2 == 0 ? NEXT_FIRST_ROW[1] : NEXT_FIRST_ROW[2];
+    end
+    return {8'(chroma), 8'(luma)};
+  endfunction
+
   function automatic logic [63:0] refill_word(int stream, int serial, int line, int word);
     logic [63:0] value;
     for (int k = 0; k < 4; k++) begin
-      value[16 * k +: 16] = picture_pixel(serial + stream, 4 * word + k, line);
+      if (row_pictures) begin
+        value[16 * k +: 16] = row_pixel(stream, line % 16, 4 * word + k);
+      end else begin
+        value[16 * k +: 16] = picture_pixel(serial + stream, 4 * word + k, line);
+      end
     end
     return value;
   endfunction
@@ -1124,6 +1198,10 @@
         if (pixel_random.chance(10)) begin
           block_side[block] = !block_side[block];
         end
+        if (plan.vector_mode == VECTORS_ROWS) begin
+          current[block] = '0;
+          previous[block] = ROW_MOTION;
+        end
       end
       for (int band = 0; band < 2; band++) begin
         band_start[band] = pixel_random.range(0, COLUMNS - 1);
@@ -1134,6 +1212,7 @@
         bit occ;
         bit mv_beat;
         bit ip_beat;
+        logic [15:0] interpolated;
         if (error_here && plan.error_kind == ERROR_GAP && x == plan.error_column) begin
           repeat (5) idle_pixel();
         end
@@ -1166,7 +1245,13 @@
         if (error_here && plan.error_kind == ERROR_DROPPED_BEAT && x == plan.error_column) begin
           ip_beat = 1'b0;
         end
-        drive_pixel(mv_beat, ip_beat, word, 16'(pixel_random.next()));
+        interpolated = 16'(pixel_random.next());
+
+        // the interpolated luma stays off the extremes that rows 0 and 13 hold
+        if (plan.vector_mode == VECTORS_ROWS) begin
+          interpolated[7:0] = 8'(1 + int'(pixel_random.next() % 254));
+        end
+        drive_pixel(mv_beat, ip_beat, word, interpolated);
       end
       if (line != plan.lines - 1) begin
         repeat (plan.line_gap + (plan.gap_spread > 0 ? pixel_random.range(0, plan.gap_spread) : 0)) idle_pixel();
@@ -1576,10 +1661,10 @@
     release_pixel_reset();
     repeat (10) @(posedge clk_fab);
     read_register(ADDRESS_ID, id);
-    if (id !== ID_BASE && id !== (ID_BASE | 32'h1)) begin
-      fail($sformatf("ID reads 0x%08h", id));
+    if (id !== ID_FINAL) begin
+      fail($sformatf("ID reads 0x%08h, expected 0x%08h", id, ID_FINAL));
     end
-    final_revision = id[0] === 1'b1;
+    final_revision = 1'b1;
     wait_pixel_status(1'b0);
     if (commit_now) begin
       configure(settings);
@@ -1601,6 +1686,7 @@
     settings = SETTINGS_RESET;
     settings.phase = phase;
     settings.height = height;
+    settings.cscale = 7;
     return settings;
   endfunction
 
@@ -1726,10 +1812,12 @@
     settings[1].base = 0;
     settings[1].shift = 0;
     settings[1].bonus = 15;
+    settings[1].cscale = 15;
     settings[2] = settings_with(90, 12);
     settings[2].base = 15;
     settings[2].shift = 3;
     settings[2].bonus = 1;
+    settings[2].cscale = 2;
     settings[3] = settings_with(128, 12);
     settings[3].base = 7;
     settings[3].shift = 15;
@@ -1769,6 +1857,7 @@
     expect_register(ADDRESS_COUNT1, 32'h0, "COUNT1 after reset");
     expect_register(ADDRESS_COUNT2, 32'h0, "COUNT2 after reset");
     expect_register(ADDRESS_COMMIT, 32'h0, "COMMIT idle");
+    expect_register(ADDRESS_CSCALE, 32'h0, "CSCALE after reset");
 
     // unused bits
     bus('{op(1'b1, ADDRESS_CTRL, 32'hFFFF_FFFF), op(1'b1, ADDRESS_PHASE, 32'hFFFF_FFFF),
@@ -2118,14 +2207,15 @@
         wait (lines_done == 4);
         bus('{op(1'b1, ADDRESS_PHASE, 32'h33), op(1'b0, ADDRESS_WEIGHT), op(1'b0, ADDRESS_CTRL),
               op(1'b0, ADDRESS_HEIGHT), op(1'b0, ADDRESS_WEIGHT), op(1'b0, ADDRESS_COMMIT),
-              op(1'b0, ADDRESS_STATUS), op(1'b0, ADDRESS_PHASE)}, results, 5);
+              op(1'b0, ADDRESS_STATUS), op(1'b0, ADDRESS_PHASE), op(1'b0, ADDRESS_CSCALE)}, results, 5);
         if (results[0].error || results[7].data !== 32'h33) begin
           fail($sformatf("write in the first cycle after the fabric reset: PHASE reads 0x%08h", results[7].data));
         end
         if (results[2].data !== 32'h1 || results[3].data !== 32'h438 || results[4].data !== 32'h468
-            || results[5].data !== 32'h0 || results[6].data !== 32'h0) begin
-          fail($sformatf("registers after the fabric reset: CTRL 0x%08h HEIGHT 0x%08h WEIGHT 0x%08h COMMIT 0x%08h STATUS 0x%08h",
-                         results[2].data, results[3].data, results[4].data, results[5].data, results[6].data));
+            || results[5].data !== 32'h0 || results[6].data !== 32'h0 || results[8].data !== 32'h0) begin
+          fail($sformatf("registers after the fabric reset: CTRL 0x%08h HEIGHT 0x%08h WEIGHT 0x%08h COMMIT 0x%08h STATUS 0x%08h CSCALE 0x%08h",
+                         results[2].data, results[3].data, results[4].data, results[5].data, results[6].data,
+                         results[8].data));
         end
       end
     join
@@ -2304,6 +2394,7 @@
     two = settings_with(192, 16);
     two.base = 11;
     two.bonus = 9;
+    two.cscale = 12;
     start_up(one);
     start_refill();
     plan = default_plan();
@@ -2339,6 +2430,143 @@
     check_counters("settings");
   endtask
 
+  // a frame's pixels must differ somewhere from those of the same frame at another scale, and at its first or last
+  // pixel where a boundary is judged there
+  function automatic void require_telling(int id, int other, bit at_first, bit at_last);
+    frame_record frame;
+    int count;
+    string ends;
+    if (!frames.exists(id)) begin
+      fail($sformatf("bench: frame %0d never started", id));
+      return;
+    end
+    frame = frames[id];
+    count = frame.telling.exists(other) ? frame.telling[other] : 0;
+    ends = "";
+    if (frame.first_telling.exists(other)) begin
+      ends = {ends, ", the first pixel among them"};
+    end
+    if (frame.last_telling.exists(other)) begin
+      ends = {ends, ", the last pixel among them"};
+    end
+    $display("NOTE frame %0d at CSCALE %0d: %0d sampled pixels differ at CSCALE %0d%s", id, frame.settings[0].cscale, count,
+             other, ends);
+    if (count == 0) begin
+      fail($sformatf("bench: frame %0d cannot tell CSCALE %0d from %0d", id, frame.settings[0].cscale, other));
+    end
+    if (at_first && !frame.first_telling.exists(other)) begin
+      fail($sformatf("bench: the first pixel of frame %0d does not tell CSCALE %0d from %0d", id,
+                     frame.settings[0].cscale, other));
+    end
+    if (at_last && !frame.last_telling.exists(other)) begin
+      fail($sformatf("bench: the last pixel of frame %0d does not tell CSCALE %0d from %0d", id,
+                     frame.settings[0].cscale, other));
+    end
+  endfunction
+
+  task automatic run_chroma();
+    frame_plan_t plan;
+    hr_settings_t rows;
+    ahb_result_t results[$];
+    int scales[6];
+    int resident;
+
+    // the first COMMIT writes HEIGHT alone, so the frame scores with the reset value of CSCALE
+    rows = settings_with(128, 16);
+    start_up(rows, 1'b0);
+    expect_register(ADDRESS_CSCALE, 32'h0, "CSCALE after reset");
+    bus('{op(1'b1, ADDRESS_HEIGHT, 32'd16), op(1'b1, ADDRESS_COMMIT)}, results);
+    row_pictures = 1'b1;
+    start_refill();
+
+    plan = default_plan();
+    plan.occ_mode = OCC_ALL;
+    plan.vector_mode = VECTORS_ROWS;
+    plan.side_mode = SIDE_PIXEL;
+    plan.line_gap = 4;
+
+    // Frame 1 follows frame 0 with no gap, so frame 0's last pixels are still in the match stages when frame 1's
+    // sof brings CSCALE 15. Frame 1's first lines pass through, because the refill cannot be ahead without
+    // blanking. Frame 2 follows blanking, so its first pixel is processed. A write of CSCALE without a COMMIT
+    // in frame 1 must change nothing.
+    contrast_scales[0] = '{1, 2, 4, 8, 15};
+    contrast_scales[1] = '{0, 9};
+    contrast_scales[2] = '{0, 15};
+    plan.blank_after = 0;
+    queue_frame(plan);
+    plan.blank_after = FRAME_BLANKING;
+    queue_frame(plan);
+    queue_frame(plan);
+    wait (pix_frame == 0 && lines_done == 15 && column == 100);
+    rows.cscale = 15;
+    configure(rows);
+    wait (pix_frame == 1 && lines_done == 8);
+    write_register(ADDRESS_CSCALE, 32'd9);
+    wait (pix_frame == 1 && lines_done == 15 && column == 100);
+    rows.cscale = 5;
+    configure(rows);
+    wait_frames();
+    require_resident(0, 0, "chroma, frame 0");
+    require_resident(2, 2, "chroma, frame 2");
+    require_telling(0, 1, 1'b0, 1'b0);
+    require_telling(0, 2, 1'b0, 1'b0);
+    require_telling(0, 4, 1'b0, 1'b0);
+    require_telling(0, 8, 1'b0, 1'b0);
+    require_telling(0, 15, 1'b0, 1'b1);
+    require_telling(1, 0, 1'b0, 1'b0);
+    require_telling(1, 9, 1'b0, 1'b0);
+    require_telling(2, 0, 1'b0, 1'b0);
+    require_telling(2, 15, 1'b1, 1'b0);
+
+    // a fabric reset with CSCALE 5 staged, then a COMMIT of HEIGHT alone
+    contrast_scales[3] = '{5};
+    bus('{op(1'b0, ADDRESS_CSCALE), op(1'b1, ADDRESS_HEIGHT, 32'd16), op(1'b1, ADDRESS_COMMIT)}, results, 4);
+    if (results[0].data !== 32'h0) begin
+      fail($sformatf("CSCALE reads 0x%08h after a fabric reset", results[0].data));
+    end
+    idle_pixels(SETTLE_CYCLES);
+    send(plan);
+    require_resident(3, 3, "chroma, frame 3");
+    require_telling(3, 5, 1'b0, 1'b0);
+
+    // CSCALE 11 committed, then a pixel reset, after which the frame runs on the reset snapshot
+    rows.cscale = 11;
+    between_frames(rows);
+    send(plan);
+    pixel_reset(4);
+    idle_pixels(REFILL_CATCH_UP + FRAME_BLANKING);
+    contrast_scales[5] = '{1, 2, 4, 8, 11};
+    send(plan);
+    drain();
+
+    scales = '{0, 15, 5, 0, 11, 0};
+    for (int id = 0; id < 6; id++) begin
+      if (frames.exists(id) && frames[id].settings[0].cscale != scales[id]) begin
+        fail($sformatf("bench: frame %0d ran at CSCALE %0d", id, frames[id].settings[0].cscale));
+      end
+    end
+    if (frames.exists(5) && frames[5].settings[0] != SETTINGS_RESET) begin
+      fail("bench: the frame after the pixel reset did not take the reset values");
+    end
+
+    // with HEIGHT 1,080 lines 0 to 11 are resident and the rest underrun
+    resident = 0;
+    if (frames.exists(5)) begin
+      foreach (frames[5].lines[line]) begin
+        if (frames[5].lines[line].residency == RESIDENT) begin
+          resident++;
+        end
+      end
+    end
+    if (resident != 12) begin
+      fail($sformatf("bench: %0d lines of the frame after the pixel reset were resident, expected 12", resident));
+    end
+    for (int k = 0; k < 5; k++) begin
+      require_telling(5, contrast_scales[5][k], 1'b0, 1'b0);
+    end
+    check_counters("chroma", 1'b0);
+  endtask
+
   initial begin : main
     realtime limit;
     $timeformat(-9, 1, " ns", 0);
@@ -2357,6 +2585,7 @@
       "framing": run_framing();
       "align": run_align();
       "settings": run_settings();
+      "chroma": run_chroma();
       default: fail($sformatf("no run named %s", test_name));
     endcase
     if (measured_latency < 0) begin
--- a/tb/hr_model_tb.sv
+++ b/tb/hr_model_tb.sv
@@ -204,6 +204,93 @@
     trace = processed_pixel(settings_with(128), 8, 99, candidates, 4, 1'b0, pixel(120, 3), previous_frame, next_frame);
     expect_pixel("moving edge at 99, four candidates", trace.value, pixel(20, 2));
 
+    // chroma term and score of the final revision
+    expect_int("chroma term, CSCALE 5 csad 300", chroma_term(5, 300), 93);
+    expect_int("chroma term, CSCALE 15 csad 1", chroma_term(15, 1), 0);
+    expect_int("chroma term, CSCALE 15 csad 16", chroma_term(15, 16), 15);
+    expect_int("chroma term, CSCALE 1 csad 1275", chroma_term(1, 1275), 79);
+    expect_int("chroma term, largest", chroma_term(15, 1275), 1195);
+    expect_int("chroma term, CSCALE 0", chroma_term(0, 1275), 0);
+    expect_int("weight, sad 100 csad 300 CSCALE 5", weight(100 + chroma_term(5, 300), SETTINGS_RESET, 1'b0), 5);
+    expect_int("weight, sad 100 alone", weight(100, SETTINGS_RESET, 1'b0), 7);
+    begin
+      hr_settings_t wide;
+      wide = SETTINGS_RESET;
+      wide.base = 15;
+      wide.shift = 8;
+      wide.bonus = 0;
+
+      // a score held at 2,047 would give 8 here
+      expect_int("weight, largest score", weight(1275 + chroma_term(15, 1275), wide, 1'b0), 6);
+    end
+
+    // chroma samples of the specification's example, PHASE 128 and vector (+2, 0)
+    // the chroma byte of column x is x, so a pair's Cb is its even column and its Cr its odd one
+    for (int x = 0; x < COLUMNS; x++) begin
+      luma_previous[x] = 50;
+      chroma_previous[x] = x & 255;
+      chroma_next[x] = 0;
+    end
+    previous_frame = flat_picture(16, luma_previous, chroma_previous);
+    next_frame = flat_picture(16, luma_previous, chroma_next);
+    for (int k = 0; k < 8; k++) begin
+      candidates[k] = vector(8, 0);
+    end
+    begin
+      hr_settings_t scaled;
+      scaled = settings_with(128);
+      scaled.cscale = 15;
+      trace = processed_pixel(scaled, 5, 100, candidates, 8, 1'b0, pixel(10, 0), previous_frame, next_frame);
+      expect_int("previous run, column 100, Cb of pairs 96 to 100", trace.csad[0], 96 + 98 + 98 + 100 + 100);
+      expect_int("score, column 100", trace.score[0], (15 * 492) / 16);
+      trace = processed_pixel(scaled, 5, 101, candidates, 8, 1'b0, pixel(10, 0), previous_frame, next_frame);
+      expect_int("previous run, column 101, Cr of pairs 98 to 102", trace.csad[0], 99 + 99 + 101 + 101 + 103);
+      trace = processed_pixel(scaled, 5, 100, candidates, 8, 1'b0, pixel(10, 0), next_frame, previous_frame);
+      expect_int("next run, column 100, Cb of pairs 98 to 102", trace.csad[0], 98 + 100 + 100 + 102 + 102);
+      trace = processed_pixel(scaled, 5, 101, candidates, 8, 1'b0, pixel(10, 0), next_frame, previous_frame);
+      expect_int("next run, column 101, Cr of pairs 100 to 104", trace.csad[0], 101 + 101 + 103 + 103 + 105);
+      expect_int("luma sad with equal luma", trace.sad[0], 0);
+    end
+
+    // The next frame is the previous one moved by two columns, which candidates 1 and 5 follow exactly. Luma
+    // alone leaves the other six ahead, and a large enough chroma term takes their weight away.
+    for (int x = 0; x < COLUMNS; x++) begin
+      luma_previous[x] = 100 + 4 * ((x >> 1) & 1);
+      luma_next[x] = 100 + 4 * (((x + 2) >> 1) & 1);
+      chroma_previous[x] = 40 + 160 * ((x >> 1) & 1);
+      chroma_next[x] = 40 + 160 * (((x + 2) >> 1) & 1);
+    end
+    previous_frame = flat_picture(16, luma_previous, chroma_previous);
+    next_frame = flat_picture(16, luma_next, chroma_next);
+    for (int k = 0; k < 8; k++) begin
+      candidates[k] = k == 1 || k == 5 ? vector(8, 0) : vector(0, 0);
+    end
+    begin
+      hr_settings_t scaled;
+      scaled = settings_with(128);
+      trace = processed_pixel(scaled, 8, 200, candidates, 8, 1'b0, pixel(0, 5), previous_frame, next_frame);
+      expect_int("CSCALE 0, candidate 0 sad", trace.sad[0], 20);
+      expect_int("CSCALE 0, candidate 0 score", trace.score[0], 20);
+      expect_int("CSCALE 0, candidate 0 weight", trace.weights[0], 8);
+      expect_int("CSCALE 0, candidate 0 csad", trace.csad[0], 800);
+      expect_int("CSCALE 0, candidate 1 csad", trace.csad[1], 0);
+      expect_pixel("CSCALE 0, luma picks the still candidates", trace.value, pixel(100, 40));
+      scaled.cscale = 1;
+      trace = processed_pixel(scaled, 8, 200, candidates, 8, 1'b0, pixel(0, 5), previous_frame, next_frame);
+      expect_int("CSCALE 1, candidate 0 score", trace.score[0], 70);
+      expect_pixel("CSCALE 1, still candidates", trace.value, pixel(100, 40));
+      scaled.cscale = 8;
+      trace = processed_pixel(scaled, 8, 200, candidates, 8, 1'b0, pixel(0, 5), previous_frame, next_frame);
+      expect_int("CSCALE 8, candidate 0 weight", trace.weights[0], 2);
+      expect_int("CSCALE 8, winner", trace.winner, 1);
+      expect_pixel("CSCALE 8, chroma picks the moving candidates", trace.value, pixel(104, 200));
+      scaled.cscale = 15;
+      trace = processed_pixel(scaled, 8, 200, candidates, 8, 1'b0, pixel(0, 5), previous_frame, next_frame);
+      expect_int("CSCALE 15, candidate 0 score", trace.score[0], 770);
+      expect_int("CSCALE 15, candidate 0 weight", trace.weights[0], 0);
+      expect_pixel("CSCALE 15, moving candidates", trace.value, pixel(104, 200));
+    end
+
     if (failures == 0) begin
       $display("BENCH PASS");
     end else begin
