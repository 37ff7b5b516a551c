--- a/model/hr_model_pkg.sv
+++ b/model/hr_model_pkg.sv
@@ -22,6 +22,14 @@
     cscale: 0
   };
 
+  // ID bits 7:0
+  localparam logic [7:0] REVISION = 8'h02;
+
+  // frames at PHASE 0 pass through
+  function automatic bit processing_on(hr_settings_t settings);
+    return settings.enable && settings.phase != 0;
+  endfunction
+
   typedef struct {
     int dxp;
     int dyp;
--- a/tb/bulbul_hr_tb.sv
+++ b/tb/bulbul_hr_tb.sv
@@ -78,6 +78,12 @@
     int telling[int];
     bit first_telling[int];
     bit last_telling[int];
+    longint sof_cycle;
+    int rule_telling;
+    bit rule_first;
+    bit rule_last;
+    int in_flight;
+    int in_flight_telling;
 
     function new(int id);
       this.id = id;
@@ -85,6 +91,11 @@
       chosen = -1;
       outputs = 0;
       processed = 0;
+      rule_telling = 0;
+      rule_first = 1'b0;
+      rule_last = 1'b0;
+      in_flight = 0;
+      in_flight_telling = 0;
     endfunction
   endclass
 
@@ -170,7 +181,7 @@
   localparam logic [11:0] ADDRESS_COUNT2 = 12'h028;
 
   localparam logic [31:0] ID_BASE = 32'h4842_0100;
-  localparam logic [31:0] ID_FINAL = 32'h4842_0101;
+  localparam logic [31:0] ID_REVISION = {ID_BASE[31:8], REVISION};
 
   // latency of both revisions
   localparam int SPECIFIED_LATENCY = 32;
@@ -520,6 +531,7 @@
     pix_errored = 1'b0;
     pix_finished = 1'b0;
     pix_last_sof = beat_cycle;
+    frame.sof_cycle = beat_cycle;
     lines_done = 0;
   endfunction
 
@@ -773,6 +785,7 @@
     bit pass_allowed;
     bit agrees[2];
     bit agrees_pass;
+    bit in_flight;
     int first;
     int last;
 
@@ -795,6 +808,13 @@
       frame.first_output = output_cycle;
     end
     frame.last_output = output_cycle;
+
+    // still in the pipeline when the next frame's sof was registered
+    in_flight = frames.exists(frame.id + 1) && output_cycle > frames[frame.id + 1].sof_cycle;
+    if (in_flight) begin
+      frame.in_flight++;
+    end
+
     if (!beat.occ || !line.in_frame || beat.column >= line.error_column || line.residency == NOT_RESIDENT
         || frame.pictures[0] == null || frame.pictures[1] == null || line.choice == PASSED) begin
       if (got !== pass) begin
@@ -829,7 +849,7 @@
     first = frame.chosen >= 0 ? frame.chosen : 0;
     last = frame.chosen >= 0 ? frame.chosen : frame.alternatives - 1;
     for (int a = first; a <= last; a++) begin
-      if (frame.settings[a].enable) begin
+      if (processing_on(frame.settings[a])) begin
         traces[a] = processed_pixel(frame.settings[a], beat.line, beat.column, candidates, N_CAND, beat.side,
                                     beat.interpolated, frame.pictures[0], frame.pictures[1]);
         if (!traces[a].complete) begin
@@ -846,7 +866,7 @@
     pass_allowed = !processing_required;
 
     // the same pixel at other scales, on two columns in 16 and at the frame's first and last pixels
-    if (contrast_scales.exists(frame.id) && frame.alternatives == 1 && frame.settings[0].enable && processing_required
+    if (contrast_scales.exists(frame.id) && frame.alternatives == 1 && processing_on(frame.settings[0]) && processing_required
         && (beat.column % 16 < 2 || (beat.line == 0 && beat.column == 0)
             || (beat.line == frame.height - 1 && beat.column == COLUMNS - 1))) begin
       int scales[$];
@@ -880,7 +900,7 @@
                      frame.id, beat.line, beat.column, got.y, got.c, values[first].y, values[first].c,
                      last != first ? $sformatf(" or y %0d c %0d", values[last].y, values[last].c) : "",
                      pass.y, pass.c, line.residency.name(), frame.settings[first].phase));
-      if (report_traces > 0 && frame.settings[first].enable) begin
+      if (report_traces > 0 && processing_on(frame.settings[first])) begin
         report_traces--;
         report_trace(beat, traces[first], candidates);
       end
@@ -890,7 +910,30 @@
       frame.processed++;
     end
 
-    // an uncertain line or COMMIT is decided by its first telling pixel
+    // the same pixel with the frame's pass-through decision reversed
+    if (frame.alternatives == 1 && processing_required) begin
+      pixel_t turned;
+      turned = pass;
+      if (!processing_on(frame.settings[0])) begin
+        turned = processed_pixel(frame.settings[0], beat.line, beat.column, candidates, N_CAND, beat.side,
+                                 beat.interpolated, frame.pictures[0], frame.pictures[1]).value;
+      end
+      if (turned !== got) begin
+        frame.rule_telling++;
+        if (in_flight) begin
+          frame.in_flight_telling++;
+        end
+        if (beat.line == 0 && beat.column == 0) begin
+          frame.rule_first = 1'b1;
+        end
+        if (beat.line == frame.height - 1 && beat.column == COLUMNS - 1) begin
+          frame.rule_last = 1'b1;
+        end
+      end
+    end
+
+    // An uncertain line or COMMIT is decided by its first telling pixel. A pixel that passes through on a resident
+    // line also decides the COMMIT, because one of the two settings may be a frame that passes through.
     if (line.residency == UNCERTAIN && line.choice == OPEN) begin
       if (got !== pass) begin
         line.choice = PROCESSED;
@@ -900,7 +943,7 @@
         underrun_low++;
       end
     end
-    if (frame.chosen < 0 && frame.alternatives == 2 && got !== pass) begin
+    if (frame.chosen < 0 && frame.alternatives == 2 && (got !== pass || processing_required)) begin
       if (agrees[0] && !agrees[1]) begin
         frame.chosen = 0;
       end else if (agrees[1] && !agrees[0]) begin
@@ -1716,8 +1759,8 @@
     release_pixel_reset();
     repeat (10) @(posedge clk_fab);
     read_register(ADDRESS_ID, id);
-    if (id !== ID_FINAL) begin
-      fail($sformatf("ID reads 0x%08h, expected 0x%08h", id, ID_FINAL));
+    if (id !== ID_REVISION) begin
+      fail($sformatf("ID reads 0x%08h, expected 0x%08h", id, ID_REVISION));
     end
     final_revision = 1'b1;
     wait_pixel_status(1'b0);
@@ -1809,14 +1852,20 @@
     $display("FIGURE pixels_per_cycle %0.3f", span > 0 ? real'(outputs) / real'(span) : 0.0);
   endtask
 
-  task automatic run_phases();
+  task automatic run_phases(bit after_phasezero = 1'b0);
     frame_plan_t plan;
     int phases[4];
+    int first;
 
     // phases off the multiples of 16, so that the low product bits reach the rounding
     phases = '{37, 93, 201, 0};
-    start_up(settings_with(phases[0], 16));
-    start_refill();
+    if (after_phasezero) begin
+      between_frames(settings_with(phases[0], 16));
+    end else begin
+      start_up(settings_with(phases[0], 16));
+      start_refill();
+    end
+    first = next_frame_id;
     plan = default_plan();
     plan.occ_mode = OCC_RANDOM;
     plan.side_mode = SIDE_PIXEL;
@@ -1829,10 +1878,10 @@
       end
     end
     drain();
-    require_resident(0, 3, "phases");
-    for (int id = 0; id < 4; id++) begin
-      if (frames[id].settings[0].phase != phases[id]) begin
-        fail($sformatf("bench: frame %0d ran at phase %0d", id, frames[id].settings[0].phase));
+    require_resident(first, first + 3, "phases");
+    for (int k = 0; k < 4; k++) begin
+      if (frames[first + k].settings[0].phase != phases[k]) begin
+        fail($sformatf("bench: frame %0d ran at phase %0d", first + k, frames[first + k].settings[0].phase));
       end
     end
     check_counters("phases");
@@ -1906,7 +1955,7 @@
     start_up(settings_with(128, 16), 1'b0);
 
     // reset values and ID
-    expect_register(ADDRESS_ID, final_revision ? ID_BASE | 32'h1 : ID_BASE, "ID");
+    expect_register(ADDRESS_ID, final_revision ? ID_REVISION : ID_BASE, "ID");
     expect_register(ADDRESS_STATUS, 32'h2, "STATUS after start-up");
     expect_register(ADDRESS_COUNT0, 32'h0, "COUNT0 after reset");
     expect_register(ADDRESS_COUNT1, 32'h0, "COUNT1 after reset");
@@ -1923,7 +1972,7 @@
     expect_register(ADDRESS_HEIGHT, 32'h7FF, "HEIGHT unused bits");
     expect_register(ADDRESS_WEIGHT, 32'hFFF, "WEIGHT unused bits");
     expect_register(ADDRESS_CSCALE, final_revision ? 32'hF : 32'h0, "CSCALE");
-    expect_register(ADDRESS_ID, final_revision ? ID_BASE | 32'h1 : ID_BASE, "ID after a write");
+    expect_register(ADDRESS_ID, final_revision ? ID_REVISION : ID_BASE, "ID after a write");
 
     // unmapped addresses
     unmapped = '{12'h02C, 12'h400, 12'hFFC};
@@ -2678,6 +2727,108 @@
     check_counters("chroma", 1'b0);
   endtask
 
+  task automatic run_phasezero();
+    frame_plan_t plan;
+    hr_settings_t settings[10];
+    int phases[10];
+    int shifts[3];
+
+    // PHASE 0 alternates with phases of a single bit, and the last frame has ENABLE 0 at a non-zero PHASE
+    phases = '{64, 0, 32, 0, 8, 0, 16, 0, 2, 160};
+    for (int id = 0; id < 10; id++) begin
+      settings[id] = settings_with(phases[id], 16);
+    end
+    settings[9].enable = 1'b0;
+    start_up(settings[0]);
+    start_refill();
+    plan = default_plan();
+    plan.occ_mode = OCC_ALL;
+    plan.side_mode = SIDE_PIXEL;
+    plan.line_gap = 4;
+
+    // frames 0 to 5 back to back, so that the last pixels of each are in the pipeline at the next sof
+    plan.blank_after = 0;
+    for (int id = 0; id < 5; id++) begin
+      queue_frame(plan);
+    end
+    plan.blank_after = 100;
+    queue_frame(plan);
+
+    // COMMITs well inside frames 0 and 1
+    wait (pix_frame == 0 && lines_done == 10);
+    configure(settings[1]);
+    wait (pix_frame == 1 && lines_done == 10);
+    configure(settings[2]);
+
+    // COMMITs that meet the sof of frames 3 to 5, late enough that the model allows either frame
+    shifts = '{-1, 3, 5};
+    for (int k = 0; k < 3; k++) begin
+      stage(settings[3 + k]);
+      wait (pix_frame == 2 + k && lines_done == 15 && column == COLUMNS - 8 + shifts[k]);
+      commit();
+    end
+    wait_frames();
+
+    // frames 6 to 9 after blanking, so that their first lines are resident
+    for (int id = 6; id < 10; id++) begin
+      between_frames(settings[id]);
+      send(plan);
+    end
+    drain();
+    require_resident(0, 0, "phasezero, frame 0");
+    require_resident(6, 9, "phasezero, frames 6 to 9");
+
+    for (int id = 0; id < 10; id++) begin
+      frame_record frame;
+      hr_settings_t taken;
+      string which;
+      string ends;
+      if (!frames.exists(id)) begin
+        fail($sformatf("bench: frame %0d never started", id));
+        continue;
+      end
+      frame = frames[id];
+      taken = frame.settings[frame.chosen > 0 ? frame.chosen : 0];
+      which = "";
+      if (frame.alternatives == 2 && frame.chosen < 0) begin
+        which = " or the next COMMIT's, left open";
+      end else if (frame.alternatives == 2 && frame.chosen == 0) begin
+        which = ", the COMMIT taken a frame later";
+      end else if (frame.alternatives == 2) begin
+        which = ", the COMMIT at its sof";
+      end
+      ends = "";
+      if (frame.rule_first) begin
+        ends = {ends, ", the first pixel among them"};
+      end
+      if (frame.rule_last) begin
+        ends = {ends, ", the last pixel among them"};
+      end
+      $display("NOTE frame %0d at ENABLE %0d PHASE %0d%s: %0d pixels processed, %0d would change with the rule turned, %0d of them among %0d pixels in the pipeline at the next sof%s",
+               id, taken.enable, taken.phase, which, frame.processed, frame.rule_telling, frame.in_flight_telling,
+               frame.in_flight, ends);
+      if (frame.settings[frame.alternatives - 1] != settings[id]) begin
+        fail($sformatf("bench: frame %0d did not take its own COMMIT", id));
+      end
+      if (frame.alternatives == 2 && frame.chosen < 0) begin
+        fail($sformatf("bench: no pixel of frame %0d tells which COMMIT it took", id));
+      end
+      if (frame.alternatives == 1 && frame.rule_telling == 0) begin
+        fail($sformatf("bench: no pixel of frame %0d would change with the rule turned", id));
+      end
+      if (id < 5 && frame.in_flight != SPECIFIED_LATENCY - 1) begin
+        fail($sformatf("bench: %0d pixels of frame %0d were in the pipeline at the next sof", frame.in_flight, id));
+      end
+      if (id < 3 && !frame.rule_last) begin
+        fail($sformatf("bench: the last pixel of frame %0d would not change with the rule turned", id));
+      end
+      if (id >= 6 && !frame.rule_first) begin
+        fail($sformatf("bench: the first pixel of frame %0d would not change with the rule turned", id));
+      end
+    end
+    check_counters("phasezero");
+  endtask
+
   initial begin : main
     realtime limit;
     $timeformat(-9, 1, " ns", 0);
@@ -2698,6 +2849,11 @@
       "align": run_align();
       "settings": run_settings();
       "chroma": run_chroma();
+      // the phases frames follow in the same run, so that the revision keeps twelve runs
+      "phasezero": begin
+        run_phasezero();
+        run_phases(1'b1);
+      end
       default: fail($sformatf("no run named %s", test_name));
     endcase
     if (measured_latency < 0) begin
