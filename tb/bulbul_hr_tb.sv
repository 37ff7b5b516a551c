package bulbul_hr_tb_pkg;

  import hr_pkg::*;
  import hr_model_pkg::*;

  typedef enum int {BEHIND, AHEAD, MATCHED} alignment_t;
  typedef enum int {RESIDENT, NOT_RESIDENT, UNCERTAIN} residency_t;
  typedef enum int {OPEN, PROCESSED, PASSED} choice_t;

  // xorshift, so that every simulator draws the same stimulus
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  class refill_frame extends hr_picture;
    int stream;
    int serial;
    int pixel_frame;
    longint taken_cycle[$];

    function new(int stream, int serial);
      this.stream = stream;
      this.serial = serial;
      pixel_frame = -1;
    endfunction
  endclass

  class line_record;
    longint first_cycle;
    int error_column;
    residency_t residency;
    choice_t choice;
    bit in_frame;

    function new(longint first_cycle);
      this.first_cycle = first_cycle;
      error_column = COLUMNS + 8;
      residency = NOT_RESIDENT;
      choice = OPEN;
      in_frame = 1'b0;
    endfunction
  endclass

  class frame_record;
    int id;
    int height;
    hr_settings_t settings[2];
    int alternatives;
    int chosen;
    refill_frame pictures[2];
    vector_t current_vectors[int];
    vector_t previous_vectors[int];
    line_record lines[int];
    bit wrong_count_start;
    int outputs;
    longint first_output;
    longint last_output;
    int processed;

    function new(int id);
      this.id = id;
      alternatives = 1;
      chosen = -1;
      outputs = 0;
      processed = 0;
    endfunction
  endclass

  typedef struct {
    longint cycle;
    int frame;
    int line;
    int column;
    int line_key;
    bit sof;
    bit eol;
    bit occ;
    bit side;
    pixel_t interpolated;
  } beat_t;

  typedef struct {
    bit write;
    logic [11:0] address;
    logic [2:0] size;
    logic [31:0] data;
  } ahb_op_t;

  typedef struct {
    logic [31:0] data;
    bit error;
    bit shape_ok;
    realtime done;
  } ahb_result_t;

  typedef struct {
    int lines;
    int line_gap;
    int gap_spread;
    int occ_mode;
    int vector_mode;
    int side_mode;
    bit garbage;
    int error_kind;
    int error_line;
    int error_column;
    int blank_after;
  } frame_plan_t;

  localparam int OCC_NONE = 0;
  localparam int OCC_ALL = 1;
  localparam int OCC_BANDS = 2;
  localparam int OCC_RANDOM = 3;
  localparam int OCC_EDGES = 4;

  localparam int VECTORS_ZERO = 0;
  localparam int VECTORS_RANDOM = 1;
  localparam int VECTORS_MOTION = 2;
  localparam int VECTORS_EXTREME = 3;
  localparam int VECTORS_SMALL = 4;
  localparam int VECTORS_FINE = 5;

  localparam int SIDE_LEFT = 0;
  localparam int SIDE_RIGHT = 1;
  localparam int SIDE_BLOCK = 2;
  localparam int SIDE_PIXEL = 3;

  localparam int ERROR_NONE = 0;
  localparam int ERROR_DROPPED_EOL = 1;
  localparam int ERROR_SHORT_LINE = 2;
  localparam int ERROR_LONG_LINE = 3;
  localparam int ERROR_GAP = 4;
  localparam int ERROR_DROPPED_BEAT = 5;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_PHASE = 12'h008;
  localparam logic [11:0] ADDRESS_HEIGHT = 12'h00C;
  localparam logic [11:0] ADDRESS_WEIGHT = 12'h010;
  localparam logic [11:0] ADDRESS_CSCALE = 12'h014;
  localparam logic [11:0] ADDRESS_COMMIT = 12'h018;
  localparam logic [11:0] ADDRESS_STATUS = 12'h01C;
  localparam logic [11:0] ADDRESS_COUNT0 = 12'h020;
  localparam logic [11:0] ADDRESS_COUNT1 = 12'h024;
  localparam logic [11:0] ADDRESS_COUNT2 = 12'h028;

  localparam logic [31:0] ID_BASE = 32'h4842_0100;

  localparam int QUIET_FABRIC_CYCLES = 80;
  localparam int RESIDENCY_MARGIN = 100;
  localparam int FIRST_SOF_WAIT = 2500;
  localparam int FRAME_BLANKING = 2200;

  // a frame cut short by an error leaves the rest of its refill and six lines of the next to be taken
  localparam int REFILL_CATCH_UP = 4600;

  // pixel cycles from a COMMIT to a sof that must take it
  localparam int SETTLE_CYCLES = 40;

endpackage

module bulbul_hr_tb;

  import hr_pkg::*;
  import hr_model_pkg::*;
  import bulbul_hr_tb_pkg::*;

  // clocks
  real pix_period = 6.45;
  real fab_period = 10.0;
  logic clk_pix = 1'b0;
  logic clk_fab = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", pix_period));
    forever begin
      #(pix_period / 2.0);
      clk_pix = ~clk_pix;
    end
  end

  // the fabric clock starts off the pixel edges, as the two are unrelated
  initial begin
    #1.7;
    forever begin
      #(fab_period / 2.0);
      clk_fab = ~clk_fab;
    end
  end

  // ports
  logic rst_pix_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic mv_valid = 1'b0;
  logic [39:0] mv_data = '0;
  logic ip_valid = 1'b0;
  logic [15:0] ip_data = '0;
  logic rf_prev_valid = 1'b0;
  logic rf_prev_sof = 1'b0;
  logic [63:0] rf_prev_data = '0;
  logic rf_prev_ready;
  logic rf_next_valid = 1'b0;
  logic rf_next_sof = 1'b0;
  logic [63:0] rf_next_data = '0;
  logic rf_next_ready;
  logic px_valid;
  logic px_sof;
  logic px_eol;
  logic [15:0] px_data;
  logic ahb_sel = 1'b0;
  logic [11:0] ahb_addr = '0;
  logic [1:0] ahb_trans = '0;
  logic ahb_write = 1'b0;
  logic [2:0] ahb_size = 3'd2;
  logic [31:0] ahb_wdata = '0;
  logic ahb_ready;
  logic [31:0] ahb_rdata;
  logic ahb_readyout;
  logic ahb_resp;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // one slave on the bus, so HREADY is its own HREADYOUT
  assign ahb_ready = ahb_readyout;

  bulbul_hr dut (
    .clk_pix(clk_pix),
    .rst_pix_n(rst_pix_n),
    .mv_valid(mv_valid),
    .mv_data(mv_data),
    .ip_valid(ip_valid),
    .ip_data(ip_data),
    .rf_prev_valid(rf_prev_valid),
    .rf_prev_sof(rf_prev_sof),
    .rf_prev_data(rf_prev_data),
    .rf_prev_ready(rf_prev_ready),
    .rf_next_valid(rf_next_valid),
    .rf_next_sof(rf_next_sof),
    .rf_next_data(rf_next_data),
    .rf_next_ready(rf_next_ready),
    .px_valid(px_valid),
    .px_sof(px_sof),
    .px_eol(px_eol),
    .px_data(px_data),
    .clk_fab(clk_fab),
    .rst_fab_n(rst_fab_n),
    .ahb_sel(ahb_sel),
    .ahb_addr(ahb_addr),
    .ahb_trans(ahb_trans),
    .ahb_write(ahb_write),
    .ahb_size(ahb_size),
    .ahb_wdata(ahb_wdata),
    .ahb_ready(ahb_ready),
    .ahb_rdata(ahb_rdata),
    .ahb_readyout(ahb_readyout),
    .ahb_resp(ahb_resp),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Stimulus is driven and outputs are sampled at falling edges, clear of the order in which a simulator
  // runs processes at a rising edge. A beat driven at a falling edge while cycle reads n is registered at
  // rising edge n + 1, and an output sampled while cycle reads m was launched at rising edge m.
  longint cycle = 0;

  always @(posedge clk_pix) begin
    cycle <= cycle + 1;
  end

  // run state
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  bit final_revision = 1'b0;
  random_source pixel_random;

  function automatic void fail(string message);
    errors++;
    if (errors <= 25) begin
      $display("ERROR %0t: %s", $realtime, message);
    end
    if (errors == 25) begin
      $display("BENCH FAIL after 25 errors");
      $finish;
    end
  endfunction

  // settings on both sides of the crossing
  hr_settings_t staging = SETTINGS_RESET;
  hr_settings_t hold = SETTINGS_RESET;
  hr_settings_t snapshot = SETTINGS_RESET;
  bit commit_pending = 1'b0;
  realtime commit_time = 0.0;
  bit status_pix_reset = 1'b0;
  bit status_cancelled = 1'b0;

  // pixel domain as seen at the ports
  bit pix_in_reset = 1'b1;
  longint pix_accept_from = 64'h7FFF_FFFF_FFFF_FFFF;
  longint pix_last_sof = -1000;
  int pix_frame = -1;
  int next_frame_id = 0;
  bit pix_errored = 1'b1;
  bit pix_finished = 1'b1;
  bit in_line = 1'b0;
  int column = 0;
  int lines_done = 0;
  int line_key = 0;
  int resumed_lines = 0;
  frame_record frames[int];
  beat_t expected[$];

  // refill streams: 0 previous frame, 1 next frame
  alignment_t alignment[2] = '{BEHIND, BEHIND};
  refill_frame ahead_picture[2] = '{null, null};
  refill_frame current_picture[2] = '{null, null};
  bit refill_first[2] = '{1'b1, 1'b1};
  bit refill_discarding[2] = '{1'b1, 1'b1};
  int refill_count[2] = '{0, 0};
  int refill_serial[2] = '{0, 0};
  longint early_since[2] = '{0, 0};
  int early_words[2] = '{0, 0};
  bit early_reported[2] = '{1'b0, 1'b0};

  // counters as the pixel domain should hold them
  int framing_low = 0;
  int framing_high = 0;
  int dropped_count = 0;
  int refill_errors[2] = '{0, 0};
  int underrun_low = 0;
  int underrun_high = 0;

  // output
  bit monitor_on = 1'b0;
  int measured_latency = -1;
  longint outputs_checked = 0;
  int report_traces = 3;

  function automatic int floor_block(int value);
    return value >= 0 ? (value / 8) * 8 : -8;
  endfunction

  function automatic pixel_t as_pixel(logic [15:0] value);
    pixel_t result;
    result = value;
    return result;
  endfunction

  // pixel stream model

  // A stream that took its next sof word while still matched becomes ahead only when the frame ends. The port's
  // two-word buffer may take the sof word and one more before the hold applies, never a third.
  function automatic void frame_finished(longint finished_cycle);
    pix_finished = 1'b1;
    for (int stream = 0; stream < 2; stream++) begin
      if (alignment[stream] == MATCHED && ahead_picture[stream] != null) begin
        if (!early_reported[stream] && early_words[stream] > 2) begin
          fail($sformatf("refill stream %0d took its sof word %0d cycles before the pixel stream finished its frame, and %0d words in all",
                         stream, finished_cycle - early_since[stream], early_words[stream]));
          early_reported[stream] = 1'b1;
        end
        alignment[stream] = AHEAD;
      end
    end
  endfunction

  int framing_notes = 0;

  function automatic void framing_error(int error_column, string reason);
    if (framing_notes < 20) begin
      framing_notes++;
      $display("NOTE framing error in frame %0d line %0d column %0d: %s%s", pix_frame, lines_done, error_column, reason,
               pix_frame >= 0 && !pix_errored ? "" : ", outside a frame");
    end
    if (pix_frame >= 0 && !pix_errored) begin
      framing_low++;
      framing_high++;
    end else begin
      framing_high++;
    end
    if (pix_frame >= 0 && in_line && frames[pix_frame].lines.exists(line_key)) begin
      line_record line;
      line = frames[pix_frame].lines[line_key];
      if (floor_block(error_column - 1) < line.error_column) begin
        line.error_column = floor_block(error_column - 1);
      end
    end
    pix_errored = 1'b1;
    frame_finished(cycle);
  endfunction

  function automatic void take_settings(frame_record frame);
    realtime registered;
    realtime delay;
    registered = $realtime + pix_period / 2.0;
    frame.settings[0] = snapshot;
    frame.alternatives = 1;
    if (commit_pending) begin
      delay = registered - commit_time;
      if (delay > 8.0 * pix_period) begin
        snapshot = hold;
        frame.settings[0] = hold;
        commit_pending = 1'b0;
      end else if (delay >= pix_period) begin
        frame.settings[1] = hold;
        frame.alternatives = 2;
        snapshot = hold;
        commit_pending = 1'b0;
        if (hold.height != frame.settings[0].height) begin
          fail("bench: a COMMIT close to a sof changes HEIGHT, which the bench cannot follow");
        end
      end
    end
    frame.height = frame.settings[0].height;
  endfunction

  function automatic residency_t residency_of(frame_record frame, int line, longint first_cycle);
    residency_t result;
    int needed;
    result = RESIDENT;
    needed = ((line + 4 < frame.height - 1 ? line + 4 : frame.height - 1) + 1) * WORDS_PER_LINE;
    for (int stream = 0; stream < 2; stream++) begin
      refill_frame picture;
      picture = frame.pictures[stream];
      if (alignment[stream] != MATCHED || picture == null || picture.pixel_frame != frame.id) begin
        return NOT_RESIDENT;
      end
      if (picture.words.size() < needed) begin
        return NOT_RESIDENT;
      end
      if (picture.taken_cycle[needed - 1] >= first_cycle) begin
        return NOT_RESIDENT;
      end
      if (picture.taken_cycle[needed - 1] > first_cycle - RESIDENCY_MARGIN) begin
        result = UNCERTAIN;
      end
    end
    return result;
  endfunction

  function automatic void start_frame(longint beat_cycle);
    frame_record frame;
    if (pix_frame >= 0 && !pix_errored && lines_done != frames[pix_frame].height) begin
      framing_low++;
      framing_high++;
    end
    frame = new(next_frame_id);
    frame.wrong_count_start = pix_frame >= 0 && !pix_errored && lines_done != frames[pix_frame].height;
    frame_finished(beat_cycle);
    next_frame_id++;
    take_settings(frame);
    frames[frame.id] = frame;
    for (int stream = 0; stream < 2; stream++) begin
      if (alignment[stream] == AHEAD) begin
        alignment[stream] = MATCHED;
        frame.pictures[stream] = ahead_picture[stream];
        ahead_picture[stream].pixel_frame = frame.id;
        ahead_picture[stream] = null;
      end else begin
        alignment[stream] = BEHIND;
      end
    end
    pix_frame = frame.id;
    pix_errored = 1'b0;
    pix_finished = 1'b0;
    pix_last_sof = beat_cycle;
    lines_done = 0;
  endfunction

  function automatic void start_line(longint beat_cycle);
    line_record line;
    in_line = 1'b1;
    column = 0;
    if (pix_frame < 0) begin
      return;
    end
    line = new(beat_cycle);
    line.in_frame = !pix_errored;
    if (pix_errored) begin
      line.error_column = -8;
    end else begin
      line.residency = residency_of(frames[pix_frame], lines_done, beat_cycle);
      if (lines_done == 0 && frames[pix_frame].wrong_count_start && line.residency == RESIDENT) begin
        line.residency = UNCERTAIN;
      end
      if (line.residency == NOT_RESIDENT) begin
        underrun_low++;
        underrun_high++;
      end else if (line.residency == UNCERTAIN) begin
        underrun_high++;
      end
    end
    // beats that resume after a gap get a record of their own, so the line's earlier beats keep theirs
    line_key = lines_done;
    if (frames[pix_frame].lines.exists(line_key)) begin
      resumed_lines++;
      line_key = 100000 + resumed_lines;
    end
    frames[pix_frame].lines[line_key] = line;
  endfunction

  function automatic void observe_pixel(bit mv_beat, bit ip_beat, logic [39:0] mv, logic [15:0] ip, longint beat_cycle);
    mv_word_t word;
    bit beat;
    bit dropped;
    bit sof;
    bit eol;
    word = mv;
    beat = mv_beat || ip_beat;
    dropped = mv_beat != ip_beat;
    sof = mv_beat && word.sof;
    eol = mv_beat && word.eol;
    if (pix_in_reset || beat_cycle < pix_accept_from) begin
      return;
    end
    if (!beat) begin
      if (in_line) begin
        framing_error(column, "gap inside a line");
        in_line = 1'b0;
      end
      return;
    end
    if (dropped && dropped_count < 16'hFFFF) begin
      dropped_count++;
    end
    if (sof) begin
      if (in_line) begin
        framing_error(column, "sof inside a line");
      end else begin
        start_frame(beat_cycle);
      end
    end else if (!in_line && pix_frame >= 0 && !pix_errored && lines_done == frames[pix_frame].height) begin
      framing_error(0, "line beyond HEIGHT");
    end
    if (!in_line) begin
      start_line(beat_cycle);
    end
    if (column == COLUMNS) begin
      framing_error(column, "line longer than 1,024");
    end
    if (eol && column != COLUMNS - 1) begin
      framing_error(column, "eol at another column");
    end
    if (dropped) begin
      framing_error(column, "dropped beat");
    end
    if (pix_frame >= 0 && column < COLUMNS && column % 8 == 0 && mv_beat) begin
      frames[pix_frame].current_vectors[lines_done * BLOCKS + column / 8] = word.current;
      frames[pix_frame].previous_vectors[lines_done * BLOCKS + column / 8] = word.prev_field;
    end
    if (!dropped) begin
      beat_t item;
      item.cycle = beat_cycle;
      item.frame = pix_frame;
      item.line = lines_done;
      item.line_key = line_key;
      item.column = column;
      item.sof = word.sof;
      item.eol = word.eol;
      item.occ = word.occ;
      item.side = word.side;
      item.interpolated = ip;
      expected.push_back(item);
    end
    column++;
    if (eol) begin
      in_line = 1'b0;
      lines_done++;
      if (pix_frame >= 0 && lines_done == frames[pix_frame].height) begin
        frame_finished(beat_cycle);
      end
    end
  endfunction

  // refill model

  function automatic void refill_taken(int stream, logic [63:0] data, bit sof, longint taken);
    int words_per_frame;
    words_per_frame = snapshot.height * WORDS_PER_LINE;
    if (pix_in_reset || taken < pix_accept_from) begin
      fail($sformatf("refill stream %0d took a word while the pixel domain was in reset", stream));
      return;
    end
    if (sof) begin
      refill_frame picture;
      if (!refill_first[stream] && !refill_discarding[stream] && refill_count[stream] != words_per_frame) begin
        refill_errors[stream]++;
      end
      picture = new(stream, refill_serial[stream]);
      refill_serial[stream]++;
      picture.words.push_back(data);
      picture.taken_cycle.push_back(taken);
      current_picture[stream] = picture;
      refill_count[stream] = 1;
      refill_first[stream] = 1'b0;
      refill_discarding[stream] = 1'b0;
      case (alignment[stream])
        BEHIND: begin
          if (pix_frame >= 0 && !pix_finished) begin
            alignment[stream] = MATCHED;
            frames[pix_frame].pictures[stream] = picture;
            picture.pixel_frame = pix_frame;
          end else begin
            alignment[stream] = AHEAD;
            ahead_picture[stream] = picture;
          end
        end
        MATCHED: begin
          ahead_picture[stream] = picture;
          if (pix_finished) begin
            alignment[stream] = AHEAD;
          end else begin
            early_since[stream] = taken;
            early_words[stream] = 1;
          end
        end
        AHEAD: begin
          if (taken - pix_last_sof > 10) begin
            fail($sformatf("refill stream %0d took a sof word while ahead", stream));
          end
          ahead_picture[stream] = picture;
        end
      endcase
    end else if (refill_discarding[stream] || refill_first[stream]) begin
      return;
    end else if (alignment[stream] == MATCHED && ahead_picture[stream] != null) begin
      early_words[stream]++;
      current_picture[stream].words.push_back(data);
      current_picture[stream].taken_cycle.push_back(taken);
      refill_count[stream]++;
    end else if (refill_count[stream] >= words_per_frame) begin
      refill_errors[stream]++;
      refill_discarding[stream] = 1'b1;
    end else begin
      current_picture[stream].words.push_back(data);
      current_picture[stream].taken_cycle.push_back(taken);
      refill_count[stream]++;
    end
  endfunction

  // resets as the model sees them

  function automatic void enter_pixel_reset();
    pix_in_reset = 1'b1;
    pix_accept_from = 64'h7FFF_FFFF_FFFF_FFFF;
    expected.delete();
    if (commit_pending) begin
      commit_pending = 1'b0;
      status_cancelled = 1'b1;
    end
    status_pix_reset = 1'b1;
    snapshot = SETTINGS_RESET;
    framing_low = 0;
    framing_high = 0;
    dropped_count = 0;
    refill_errors = '{0, 0};
    underrun_low = 0;
    underrun_high = 0;
    pix_frame = -1;
    pix_errored = 1'b1;
    pix_finished = 1'b1;
    in_line = 1'b0;
    column = 0;
    lines_done = 0;
    for (int stream = 0; stream < 2; stream++) begin
      alignment[stream] = BEHIND;
      ahead_picture[stream] = null;
      current_picture[stream] = null;
      refill_first[stream] = 1'b1;
      refill_discarding[stream] = 1'b1;
      refill_count[stream] = 0;
    end
  endfunction

  function automatic void enter_fabric_reset();
    staging = SETTINGS_RESET;
    commit_pending = 1'b0;
    status_pix_reset = pix_in_reset;
    status_cancelled = 1'b0;
  endfunction

  // output check

  function automatic void report_trace(beat_t beat, trace_t trace, vector_t candidates[8]);
    for (int k = 0; k < N_CAND; k++) begin
      $display("  candidate %0d: vector (%0d, %0d) offsets p (%0d, %0d) n (%0d, %0d) sad %0d weight %0d median y %0d c %0d",
               k, $signed(candidates[k].vx), $signed(candidates[k].vy), trace.offset[k].dxp, trace.offset[k].dyp,
               trace.offset[k].dxn, trace.offset[k].dyn, trace.sad[k], trace.weights[k], trace.medians[k].y,
               trace.medians[k].c);
    end
    $display("  winner %0d, interpolated y %0d c %0d, side %0d", trace.winner, beat.interpolated.y,
             beat.interpolated.c, beat.side);
  endfunction

  function automatic vector_t stored_vector(frame_record frame, bit previous_field, int line, int block);
    int key;
    key = line * BLOCKS + block;
    if (previous_field) begin
      if (frame.previous_vectors.exists(key)) begin
        return frame.previous_vectors[key];
      end
    end else if (frame.current_vectors.exists(key)) begin
      return frame.current_vectors[key];
    end
    return '0;
  endfunction

  function automatic void check_output(beat_t beat, logic [15:0] got_data, longint output_cycle);
    frame_record frame;
    line_record line;
    pixel_t pass;
    pixel_t got;
    pixel_t values[2];
    trace_t traces[2];
    vector_t candidates[8];
    bit processing_required;
    bit pass_allowed;
    bit agrees[2];
    bit agrees_pass;
    int first;
    int last;

    pass = beat.interpolated;
    got = got_data;
    if ($isunknown(got_data)) begin
      fail($sformatf("px_data unknown for line %0d column %0d", beat.line, beat.column));
      return;
    end
    if (beat.frame < 0) begin
      if (got !== pass) begin
        fail($sformatf("outside a frame, column %0d: got %h, expected the input %h", beat.column, got, pass));
      end
      return;
    end
    frame = frames[beat.frame];
    line = frame.lines[beat.line_key];
    frame.outputs++;
    if (frame.outputs == 1) begin
      frame.first_output = output_cycle;
    end
    frame.last_output = output_cycle;
    if (!beat.occ || !line.in_frame || beat.column >= line.error_column || line.residency == NOT_RESIDENT
        || frame.pictures[0] == null || frame.pictures[1] == null || line.choice == PASSED) begin
      if (got !== pass) begin
        fail($sformatf("frame %0d line %0d column %0d should pass through: got y %0d c %0d, expected y %0d c %0d (occ %0d, residency %s, error column %0d)",
                       frame.id, beat.line, beat.column, got.y, got.c, pass.y, pass.c, beat.occ, line.residency.name(),
                       line.error_column));
      end
      return;
    end

    // candidates of the block
    begin
      vector_t current_line[3];
      vector_t current_above[3];
      int block;
      int above;
      block = beat.column / 8;
      above = 8 * (beat.line / 8) - 1;
      for (int k = 0; k < 3; k++) begin
        int neighbour;
        neighbour = block + k - 1;
        if (neighbour < 0 || neighbour >= BLOCKS) begin
          neighbour = block;
        end
        current_line[k] = stored_vector(frame, 1'b0, beat.line, neighbour);
        current_above[k] = stored_vector(frame, 1'b0, above, neighbour);
      end
      candidate_list(current_line, stored_vector(frame, 1'b1, beat.line, block), current_above,
                     stored_vector(frame, 1'b1, above, block), block, beat.line >= 8, candidates);
    end

    first = frame.chosen >= 0 ? frame.chosen : 0;
    last = frame.chosen >= 0 ? frame.chosen : frame.alternatives - 1;
    for (int a = first; a <= last; a++) begin
      if (frame.settings[a].enable) begin
        traces[a] = processed_pixel(frame.settings[a], beat.line, beat.column, candidates, N_CAND, beat.side,
                                    beat.interpolated, frame.pictures[0], frame.pictures[1]);
        if (!traces[a].complete) begin
          fail($sformatf("bench: frame %0d line %0d column %0d counts as resident but its refill words are missing",
                         frame.id, beat.line, beat.column));
        end
        values[a] = traces[a].value;
      end else begin
        values[a] = pass;
      end
    end

    processing_required = line.residency == RESIDENT || line.choice == PROCESSED;
    pass_allowed = !processing_required;
    agrees_pass = pass_allowed && got === pass;
    agrees = '{1'b0, 1'b0};
    for (int a = first; a <= last; a++) begin
      agrees[a] = got === values[a];
    end
    if (!agrees_pass && !agrees[0] && !agrees[1]) begin
      fail($sformatf("frame %0d line %0d column %0d: got y %0d c %0d, expected y %0d c %0d%s (pass-through y %0d c %0d, residency %s, phase %0d)",
                     frame.id, beat.line, beat.column, got.y, got.c, values[first].y, values[first].c,
                     last != first ? $sformatf(" or y %0d c %0d", values[last].y, values[last].c) : "",
                     pass.y, pass.c, line.residency.name(), frame.settings[first].phase));
      if (report_traces > 0 && frame.settings[first].enable) begin
        report_traces--;
        report_trace(beat, traces[first], candidates);
      end
      return;
    end
    if (got !== pass) begin
      frame.processed++;
    end

    // an uncertain line or COMMIT is decided by its first telling pixel
    if (line.residency == UNCERTAIN && line.choice == OPEN) begin
      if (got !== pass) begin
        line.choice = PROCESSED;
        underrun_high--;
      end else if (!agrees[0] && !agrees[1]) begin
        line.choice = PASSED;
        underrun_low++;
      end
    end
    if (frame.chosen < 0 && frame.alternatives == 2 && got !== pass) begin
      if (agrees[0] && !agrees[1]) begin
        frame.chosen = 0;
      end else if (agrees[1] && !agrees[0]) begin
        frame.chosen = 1;
      end
    end
  endfunction

  always @(negedge clk_pix) begin : output_monitor
    longint output_cycle;
    output_cycle = cycle;
    if (monitor_on) begin
      if (rst_pix_n === 1'b0) begin
        if (px_valid !== 1'b0) begin
          fail("px_valid high during pixel reset");
        end
      end else if ($isunknown(px_valid)) begin
        fail("px_valid unknown after reset");
      end else if (px_valid) begin
        if (expected.size() == 0) begin
          fail($sformatf("px_valid in cycle %0d without a beat", output_cycle));
        end else begin
          beat_t beat;
          longint latency;
          beat = expected[0];
          latency = output_cycle - beat.cycle;
          if (measured_latency < 0) begin
            measured_latency = int'(latency);
            if (latency != LATENCY) begin
              fail($sformatf("latency %0d cycles, the specification gives %0d", latency, LATENCY));
            end
          end
          if (latency < measured_latency) begin
            fail($sformatf("an output %0d cycles after the oldest waiting beat (line %0d column %0d)", latency,
                           beat.line, beat.column));
          end else begin
            void'(expected.pop_front());
            if (latency != measured_latency) begin
              fail($sformatf("latency %0d instead of %0d for line %0d column %0d", latency, measured_latency,
                             beat.line, beat.column));
            end
            if (px_sof !== beat.sof || px_eol !== beat.eol) begin
              fail($sformatf("flags sof %b eol %b, expected %b %b at line %0d column %0d", px_sof, px_eol,
                             beat.sof, beat.eol, beat.line, beat.column));
            end
            check_output(beat, px_data, output_cycle);
            outputs_checked++;
          end
        end
      end else if (expected.size() > 0 && output_cycle - expected[0].cycle >= (measured_latency < 0 ? 40 : measured_latency)) begin
        fail($sformatf("no output for the beat of cycle %0d (frame %0d line %0d column %0d)", expected[0].cycle,
                       expected[0].frame, expected[0].line, expected[0].column));
        void'(expected.pop_front());
      end
    end
  end

  // no refill word is taken while the pixel domain is in reset
  always @(negedge clk_pix) begin : ready_monitor
    if (monitor_on && (pix_in_reset || cycle <= pix_accept_from)) begin
      if (rf_prev_ready !== 1'b0 || rf_next_ready !== 1'b0) begin
        fail("rf_*_ready high while the pixel domain is in reset");
      end
    end else if (monitor_on && ($isunknown(rf_prev_ready) || $isunknown(rf_next_ready))) begin
      fail("rf_*_ready unknown after reset");
    end
  end

  always @(negedge clk_fab) begin : bus_monitor
    if (monitor_on && rst_fab_n === 1'b1 && ($isunknown(ahb_readyout) || $isunknown(ahb_resp))) begin
      fail("ahb_readyout or ahb_resp unknown after reset");
    end
  end

  // stimulus content

  function automatic int unsigned mix(int unsigned a, int unsigned b, int unsigned c);
    int unsigned h;
    h = a * 32'h9E37_79B1 ^ b * 32'h85EB_CA77 ^ c * 32'hC2B2_AE3D;
    h ^= h >> 15;
    h *= 32'h2C1B_3C6D;
    h ^= h >> 12;
    h *= 32'h297A_2D39;
    h ^= h >> 15;
    return h;
  endfunction

  // a textured picture that moves by (3, 1) pixels from one picture to the next
  function automatic logic [15:0] picture_pixel(int picture, int x, int y);
    int u;
    int v;
    int luma;
    u = x - 3 * picture;
    v = y - picture;
    luma = ((((u >>> 4) + (v >>> 2)) & 1) != 0 ? 170 : 60) + int'(mix(u, v, seed) & 31);
    return {8'(mix(u, v, seed + 7)), 8'(luma)};
  endfunction

  function automatic logic [63:0] refill_word(int stream, int serial, int line, int word);
    logic [63:0] value;
    for (int k = 0; k < 4; k++) begin
      value[16 * k +: 16] = picture_pixel(serial + stream, 4 * word + k, line);
    end
    return value;
  endfunction

  // refill drivers

  bit refill_run[2] = '{1'b0, 1'b0};
  int refill_throttle[2] = '{0, 0};
  int refill_height = 16;
  int refill_short_serial[2] = '{-1, -1};
  int refill_short_line = 3;
  int refill_sent_serial[2] = '{0, 0};

  task automatic refill_driver(int stream);
    random_source source;
    int serial;
    int line;
    int word;
    int lines;
    int words_in_line;
    bit offering;
    logic [63:0] data;
    bit sof;
    source = new(longint'(seed) * 3 + longint'(stream) + 11);
    serial = 0;
    line = 0;
    word = 0;
    lines = refill_height;
    words_in_line = WORDS_PER_LINE;
    offering = 1'b0;
    data = '0;
    sof = 1'b0;
    forever begin
      logic ready;
      @(negedge clk_pix);
      ready = stream == 0 ? rf_prev_ready : rf_next_ready;
      if (!offering && refill_run[stream] && !source.chance(refill_throttle[stream])) begin
        offering = 1'b1;
        data = refill_word(stream, serial, line, word);
        sof = line == 0 && word == 0;
      end
      if (stream == 0) begin
        rf_prev_valid = offering;
        rf_prev_data = offering ? data : {source.next(), source.next()};
        rf_prev_sof = offering ? sof : source.next() % 2 == 1;
      end else begin
        rf_next_valid = offering;
        rf_next_data = offering ? data : {source.next(), source.next()};
        rf_next_sof = offering ? sof : source.next() % 2 == 1;
      end

      // the word is taken at the coming rising edge
      if (offering && ready === 1'b1) begin
        refill_taken(stream, data, sof, cycle);
        offering = 1'b0;
        word++;
        if (word == words_in_line) begin
          word = 0;
          line++;
          if (line == lines) begin
            line = 0;
            serial++;
            refill_sent_serial[stream] = serial;
            lines = refill_height;
          end
          words_in_line = serial == refill_short_serial[stream] && line == refill_short_line ? WORDS_PER_LINE - 2 : WORDS_PER_LINE;
        end
      end
    end
  endtask

  // pixel driver

  task automatic drive_pixel(bit mv_beat, bit ip_beat, logic [39:0] mv, logic [15:0] ip);
    @(negedge clk_pix);
    mv_valid = mv_beat;
    ip_valid = ip_beat;
    mv_data = mv;
    ip_data = ip;
    observe_pixel(mv_beat, ip_beat, mv, ip, cycle);
  endtask

  task automatic idle_pixel();
    drive_pixel(1'b0, 1'b0, {pixel_random.next(), pixel_random.next()}, 16'(pixel_random.next()));
  endtask

  function automatic vector_t make_vector(int mode);
    vector_t result;
    int vx;
    int vy;
    int pick;
    vx = 0;
    vy = 0;
    case (mode)
      VECTORS_RANDOM: begin
        vx = pixel_random.range(-160, 160);
        vy = pixel_random.range(-24, 24);
      end
      VECTORS_MOTION: begin
        pick = pixel_random.range(0, 3);
        if (pick < 2) begin
          vx = 12;
          vy = 4;
        end else if (pick == 3) begin
          vx = pixel_random.range(-160, 160);
          vy = pixel_random.range(-24, 24);
        end
      end
      VECTORS_EXTREME: begin
        pick = pixel_random.range(0, 8);
        case (pick)
          0: vx = 511;
          1: vx = -512;
          2: vx = 128;
          3: vx = -128;
          4: vx = 132;
          5: vx = -133;
          6: vx = 2;
          7: vx = -3;
          default: vx = 0;
        endcase
        pick = pixel_random.range(0, 6);
        case (pick)
          0: vy = 31;
          1: vy = -32;
          2: vy = 16;
          3: vy = -16;
          4: vy = 17;
          5: vy = -18;
          default: vy = 0;
        endcase
      end
      VECTORS_SMALL: begin
        vx = pixel_random.range(-24, 24);
        vy = pixel_random.range(-6, 6);
      end
      VECTORS_FINE: begin
        vx = pixel_random.range(-160, 160);
        vy = pixel_random.range(-32, 31);
      end
      default: begin
      end
    endcase
    result.vx = vx[VX_BITS-1:0];
    result.vy = vy[VY_BITS-1:0];
    return result;
  endfunction

  task automatic send_frame(frame_plan_t plan);
    vector_t current[BLOCKS];
    vector_t previous[BLOCKS];
    bit block_side[BLOCKS];
    for (int block = 0; block < BLOCKS; block++) begin
      current[block] = make_vector(plan.vector_mode);
      previous[block] = make_vector(plan.vector_mode);
      block_side[block] = pixel_random.chance(50);
    end
    for (int line = 0; line < plan.lines; line++) begin
      int length;
      int band_start[2];
      int band_end[2];
      bit error_here;
      error_here = plan.error_kind != ERROR_NONE && plan.error_line == line;
      length = COLUMNS;
      if (error_here && plan.error_kind == ERROR_SHORT_LINE) begin
        length = plan.error_column;
      end
      if (error_here && plan.error_kind == ERROR_LONG_LINE) begin
        length = plan.error_column;
      end
      for (int block = 0; block < BLOCKS; block++) begin
        if (pixel_random.chance(30)) begin
          current[block] = make_vector(plan.vector_mode);
        end
        if (pixel_random.chance(30)) begin
          previous[block] = make_vector(plan.vector_mode);
        end
        if (pixel_random.chance(10)) begin
          block_side[block] = !block_side[block];
        end
      end
      for (int band = 0; band < 2; band++) begin
        band_start[band] = pixel_random.range(0, COLUMNS - 1);
        band_end[band] = band_start[band] + pixel_random.range(16, 160);
      end
      for (int x = 0; x < length; x++) begin
        mv_word_t word;
        bit occ;
        bit mv_beat;
        bit ip_beat;
        if (error_here && plan.error_kind == ERROR_GAP && x == plan.error_column) begin
          repeat (5) idle_pixel();
        end
        case (plan.occ_mode)
          OCC_ALL: occ = 1'b1;
          OCC_BANDS: occ = (x >= band_start[0] && x < band_end[0]) || (x >= band_start[1] && x < band_end[1]);
          OCC_RANDOM: occ = pixel_random.chance(50);
          OCC_EDGES: occ = x < 24 || x >= COLUMNS - 24 || line < 4 || line >= plan.lines - 4;
          default: occ = 1'b0;
        endcase
        word = {pixel_random.next(), pixel_random.next()};
        if (x % 8 == 0 || !plan.garbage) begin
          word.current = current[x / 8 < BLOCKS ? x / 8 : BLOCKS - 1];
          word.prev_field = previous[x / 8 < BLOCKS ? x / 8 : BLOCKS - 1];
        end
        word.sof = line == 0 && x == 0;
        word.eol = x == length - 1;
        word.occ = occ;
        case (plan.side_mode)
          SIDE_LEFT: word.side = 1'b0;
          SIDE_RIGHT: word.side = 1'b1;
          SIDE_BLOCK: word.side = block_side[x / 8 < BLOCKS ? x / 8 : BLOCKS - 1];
          default: word.side = pixel_random.chance(50);
        endcase
        mv_beat = 1'b1;
        ip_beat = 1'b1;
        if (error_here && plan.error_kind == ERROR_DROPPED_EOL && x == length - 1) begin
          ip_beat = 1'b0;
        end
        if (error_here && plan.error_kind == ERROR_DROPPED_BEAT && x == plan.error_column) begin
          ip_beat = 1'b0;
        end
        drive_pixel(mv_beat, ip_beat, word, 16'(pixel_random.next()));
      end
      if (line != plan.lines - 1) begin
        repeat (plan.line_gap + (plan.gap_spread > 0 ? pixel_random.range(0, plan.gap_spread) : 0)) idle_pixel();
      end
    end
    repeat (plan.blank_after) idle_pixel();
  endtask

  // one process drives the pixel stream from a queue of plans, idle while the queue is empty
  frame_plan_t plans[$];
  int plans_queued = 0;
  int plans_sent = 0;
  bit pixel_driver_on = 1'b0;

  initial begin : pixel_driver
    wait (pixel_driver_on);
    forever begin
      if (plans.size() == 0) begin
        idle_pixel();
      end else begin
        send_frame(plans[0]);
        void'(plans.pop_front());
        plans_sent++;
      end
    end
  end

  task automatic queue_frame(frame_plan_t plan);
    plans.push_back(plan);
    plans_queued++;
  endtask

  task automatic wait_frames();
    wait (plans_sent == plans_queued);
  endtask

  task automatic send(frame_plan_t plan);
    queue_frame(plan);
    wait_frames();
  endtask

  task automatic idle_pixels(int count);
    frame_plan_t plan;
    plan = default_plan();
    plan.lines = 0;
    plan.blank_after = count;
    send(plan);
  endtask

  function automatic frame_plan_t default_plan();
    frame_plan_t plan;
    plan.lines = 16;
    plan.line_gap = 12;
    plan.gap_spread = 0;
    plan.occ_mode = OCC_BANDS;
    plan.vector_mode = VECTORS_MOTION;
    plan.side_mode = SIDE_BLOCK;
    plan.garbage = 1'b1;
    plan.error_kind = ERROR_NONE;
    plan.error_line = 0;
    plan.error_column = 0;
    plan.blank_after = FRAME_BLANKING;
    return plan;
  endfunction

  // bus master

  task automatic drive_address(ahb_op_t op, bit active);
    if (active) begin
      ahb_sel = 1'b1;
      ahb_trans = 2'b10;
      ahb_addr = op.address;
      ahb_write = op.write;
      ahb_size = op.size;
    end else begin
      ahb_sel = 1'b0;
      ahb_trans = 2'b00;
      ahb_addr = 12'(pixel_random.next());
      ahb_write = 1'b0;
      ahb_size = 3'd2;
    end
  endtask

  function automatic void apply_write(ahb_op_t op, ahb_result_t result);
    logic [31:0] data;
    data = op.data;
    case (op.address)
      ADDRESS_CTRL: staging.enable = data[0];
      ADDRESS_PHASE: staging.phase = int'(data[7:0]);
      ADDRESS_HEIGHT: staging.height = int'(data[10:0]);
      ADDRESS_WEIGHT: begin
        staging.base = int'(data[3:0]);
        staging.shift = int'(data[7:4]);
        staging.bonus = int'(data[11:8]);
      end
      ADDRESS_CSCALE: staging.cscale = final_revision ? int'(data[3:0]) : 0;
      ADDRESS_COMMIT: begin
        hold = staging;
        if (pix_in_reset) begin
          status_cancelled = 1'b1;
        end else begin
          commit_pending = 1'b1;
          commit_time = result.done;
        end
      end
      ADDRESS_STATUS: begin
        if (data[1] && !pix_in_reset) begin
          status_pix_reset = 1'b0;
        end
        if (data[2]) begin
          status_cancelled = 1'b0;
        end
      end
      default: begin
      end
    endcase
  endfunction

  // starts at a falling edge of clk_fab with the first address phase
  task automatic ahb_run(input ahb_op_t ops[$], output ahb_result_t results[$]);
    int address_op;
    int data_op;
    int data_cycles;
    bit first_ready;
    bit first_response;
    bit drive;
    int guard;
    ahb_op_t idle_op;
    results = {};
    for (int k = 0; k < ops.size(); k++) begin
      ahb_result_t empty;
      empty.data = '0;
      empty.error = 1'b1;
      empty.shape_ok = 1'b0;
      empty.done = 0.0;
      results.push_back(empty);
    end
    idle_op = '{default: '0};
    address_op = ops.size() > 0 ? 0 : -1;
    data_op = -1;
    data_cycles = 0;
    first_ready = 1'b0;
    first_response = 1'b0;
    guard = 0;
    drive_address(ops.size() > 0 ? ops[0] : idle_op, address_op >= 0);
    drive = 1'b0;
    forever begin
      logic ready;
      logic response;
      logic [31:0] data;
      if (drive) begin
        @(negedge clk_fab);
        ahb_wdata = data_op >= 0 && ops[data_op].write ? ops[data_op].data : pixel_random.next();
        drive_address(address_op >= 0 ? ops[address_op] : idle_op, address_op >= 0);
        drive = 1'b0;
      end else if (guard > 0) begin
        @(negedge clk_fab);
      end
      ready = ahb_readyout;
      response = ahb_resp;
      data = ahb_rdata;
      guard++;
      if (guard > 40) begin
        fail("bus transfer never completed");
        break;
      end

      // the data phase of this cycle ends at the coming rising edge when ready is high
      if (data_op >= 0) begin
        data_cycles++;
        if (data_cycles == 1) begin
          first_ready = ready === 1'b1;
          first_response = response === 1'b1;
        end
        if (ready === 1'b1) begin
          ahb_result_t result;
          result.data = data;
          result.error = response === 1'b1;
          result.shape_ok = result.error ? data_cycles == 2 && !first_ready && first_response : data_cycles == 1 && response === 1'b0;
          result.done = $realtime + fab_period / 2.0;
          results[data_op] = result;
          if (!result.shape_ok) begin
            fail($sformatf("bus response to %s 0x%03h took %0d cycles (first readyout %0d resp %0d, last resp %b)",
                           ops[data_op].write ? "write" : "read", ops[data_op].address, data_cycles, first_ready,
                           first_response, response));
          end
          if ((ops[data_op].write || result.error) && data !== '0) begin
            fail($sformatf("ahb_rdata 0x%08h outside an OKAY read", data));
          end
          if (ops[data_op].write && !result.error) begin
            apply_write(ops[data_op], result);
          end
        end
      end

      // the address phase on the bus is taken at the same edge
      if (ready === 1'b1) begin
        if (address_op < 0) begin
          break;
        end
        data_op = address_op;
        data_cycles = 0;
        address_op = address_op + 1 < ops.size() ? address_op + 1 : -1;
        drive = 1'b1;
      end
    end
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
  endtask

  function automatic ahb_op_t op(bit write, logic [11:0] address, logic [31:0] data = '0, logic [2:0] size = 3'd2);
    ahb_op_t result;
    result.write = write;
    result.address = address;
    result.data = data;
    result.size = size;
    return result;
  endfunction

  // one process masters the bus, and runs a fabric reset first when asked
  ahb_op_t bus_ops[$];
  ahb_result_t bus_results[$];
  int bus_requests = 0;
  int bus_served = 0;
  int bus_reset_cycles = 0;

  initial begin : bus_master
    forever begin
      @(negedge clk_fab);
      if (bus_requests > bus_served) begin
        if (bus_reset_cycles > 0) begin
          fabric_reset(bus_reset_cycles);
          bus_reset_cycles = 0;
        end
        ahb_run(bus_ops, bus_results);
        bus_served++;
      end
    end
  end

  task automatic bus(input ahb_op_t ops[$], output ahb_result_t results[$], input int reset_cycles = 0);
    wait (bus_requests == bus_served);
    bus_ops = ops;
    bus_reset_cycles = reset_cycles;
    bus_requests++;
    wait (bus_served == bus_requests);
    results = bus_results;
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    ahb_result_t results[$];
    bus('{op(1'b0, address)}, results);
    if (results[0].error) begin
      fail($sformatf("read of 0x%03h got ERROR", address));
    end
    data = results[0].data;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    ahb_result_t results[$];
    bus('{op(1'b1, address, data)}, results);
    if (results[0].error) begin
      fail($sformatf("write of 0x%03h got ERROR", address));
    end
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== value) begin
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, value));
    end
  endtask

  task automatic commit(bit expect_error = 1'b0);
    ahb_result_t results[$];
    bus('{op(1'b1, ADDRESS_COMMIT)}, results);
    if (results[0].error != expect_error) begin
      fail($sformatf("COMMIT got %s, expected %s", results[0].error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic configure(hr_settings_t settings);
    ahb_result_t results[$];
    bus('{op(1'b1, ADDRESS_CTRL, 32'(settings.enable)), op(1'b1, ADDRESS_PHASE, 32'(settings.phase)),
          op(1'b1, ADDRESS_HEIGHT, 32'(settings.height)),
          op(1'b1, ADDRESS_WEIGHT, 32'(settings.base + 16 * settings.shift + 256 * settings.bonus)),
          op(1'b1, ADDRESS_CSCALE, 32'(settings.cscale)), op(1'b1, ADDRESS_COMMIT)}, results);
    foreach (results[k]) begin
      if (results[k].error) begin
        fail($sformatf("programming transfer %0d got ERROR", k));
      end
    end
  endtask

  task automatic stage(hr_settings_t settings);
    ahb_result_t results[$];
    bus('{op(1'b1, ADDRESS_CTRL, 32'(settings.enable)), op(1'b1, ADDRESS_PHASE, 32'(settings.phase)),
          op(1'b1, ADDRESS_HEIGHT, 32'(settings.height)),
          op(1'b1, ADDRESS_WEIGHT, 32'(settings.base + 16 * settings.shift + 256 * settings.bonus)),
          op(1'b1, ADDRESS_CSCALE, 32'(settings.cscale))}, results);
  endtask

  task automatic wait_not_busy();
    logic [31:0] data;
    for (int k = 0; k < 200; k++) begin
      read_register(ADDRESS_COMMIT, data);
      if (data[0] === 1'b0) begin
        return;
      end
    end
    fail("BUSY stayed 1");
  endtask

  task automatic wait_pixel_status(bit in_reset);
    logic [31:0] data;
    for (int k = 0; k < 50; k++) begin
      read_register(ADDRESS_STATUS, data);
      if (data[0] === in_reset) begin
        return;
      end
    end
    fail($sformatf("PIX_IN_RESET never read %0d", in_reset));
  endtask

  // Counters are read once the returns have settled, against what the model counted before and after. The refill
  // errors are left out while a held sof word may wait in a port buffer, where the model has already counted it.
  task automatic check_counters(string where, bit refill_settled = 1'b1);
    int low[5];
    int high[5];
    logic [31:0] count[3];
    int got[5];
    string names[5];
    names = '{"FRAMING", "DROPPED", "RF_PREV_ERRORS", "RF_NEXT_ERRORS", "UNDERRUN"};
    low = '{framing_low, dropped_count, refill_errors[0], refill_errors[1], underrun_low};
    repeat (QUIET_FABRIC_CYCLES) @(posedge clk_fab);
    read_register(ADDRESS_COUNT0, count[0]);
    read_register(ADDRESS_COUNT1, count[1]);
    read_register(ADDRESS_COUNT2, count[2]);
    high = '{framing_high, dropped_count, refill_errors[0], refill_errors[1], underrun_high};
    got = '{int'(count[0][15:0]), int'(count[0][31:16]), int'(count[1][15:0]), int'(count[1][31:16]), int'(count[2][15:0])};
    $display("NOTE %s: FRAMING %0d, DROPPED %0d, RF_PREV_ERRORS %0d, RF_NEXT_ERRORS %0d, UNDERRUN %0d", where, got[0],
             got[1], got[2], got[3], got[4]);
    for (int k = 0; k < 5; k++) begin
      if ((k == 2 || k == 3) && !refill_settled) begin
        continue;
      end
      if (got[k] < low[k] || got[k] > high[k]) begin
        fail($sformatf("%s: %s reads %0d, expected %0d to %0d", where, names[k], got[k], low[k], high[k]));
      end
    end
    if (count[2][31:16] !== 16'h0) begin
      fail($sformatf("%s: COUNT2 bits 31:16 read 0x%04h", where, count[2][31:16]));
    end
  endtask

  // resets

  // the pin rises between edges n and n + 1, the synchronizer releases after edge n + 2, and the
  // first beat taken is the one registered at edge n + 3
  task automatic release_pixel_reset();
    @(negedge clk_pix);
    #(pix_period / 4.0);
    rst_pix_n = 1'b1;
    pix_in_reset = 1'b0;
    pix_accept_from = cycle + 2;
  endtask

  // The outputs are checked an eighth of a cycle after the pin falls, before the next rising edge, because the
  // reset acts asynchronously and a synchronized assertion would only show at that edge.
  task automatic assert_pixel_reset();
    @(negedge clk_pix);
    #(pix_period / 4.0);
    rst_pix_n = 1'b0;
    enter_pixel_reset();
    #(pix_period / 8.0);
    if (px_valid !== 1'b0 || rf_prev_ready !== 1'b0 || rf_next_ready !== 1'b0) begin
      fail($sformatf("px_valid %b, rf_prev_ready %b, rf_next_ready %b before the first edge of the pixel reset", px_valid,
                     rf_prev_ready, rf_next_ready));
    end
  endtask

  task automatic pixel_reset(int cycles);
    assert_pixel_reset();
    repeat (cycles) @(posedge clk_pix);
    release_pixel_reset();
  endtask

  // returns at the falling edge of clk_fab that releases the reset, so that a transfer can start there
  task automatic fabric_reset(int cycles);
    @(negedge clk_fab);
    #(fab_period / 4.0);
    rst_fab_n = 1'b0;
    enter_fabric_reset();
    repeat (cycles) @(posedge clk_fab);
    @(negedge clk_fab);
    rst_fab_n = 1'b1;
  endtask

  task automatic start_up(hr_settings_t settings, bit commit_now = 1'b1);
    logic [31:0] id;
    repeat (8) @(posedge clk_pix);
    monitor_on = 1'b1;
    @(negedge clk_fab);
    rst_fab_n = 1'b1;
    repeat (3) @(posedge clk_fab);
    release_pixel_reset();
    repeat (10) @(posedge clk_fab);
    read_register(ADDRESS_ID, id);
    if (id !== ID_BASE && id !== (ID_BASE | 32'h1)) begin
      fail($sformatf("ID reads 0x%08h", id));
    end
    final_revision = id[0] === 1'b1;
    wait_pixel_status(1'b0);
    if (commit_now) begin
      configure(settings);
    end
    refill_height = settings.height;
    fork
      refill_driver(0);
      refill_driver(1);
    join_none
  endtask

  task automatic start_refill();
    refill_run = '{1'b1, 1'b1};
    idle_pixels(FIRST_SOF_WAIT);
  endtask

  function automatic hr_settings_t settings_with(int phase, int height);
    hr_settings_t settings;
    settings = SETTINGS_RESET;
    settings.phase = phase;
    settings.height = height;
    return settings;
  endfunction

  // every line of these frames must have been resident, so that the common case is seen processed
  function automatic void require_resident(int first_frame, int last_frame, string where);
    int missing;
    frame_record frame;
    missing = 0;
    for (int id = first_frame; id <= last_frame; id++) begin
      if (!frames.exists(id)) begin
        fail($sformatf("%s: frame %0d never started", where, id));
        continue;
      end
      frame = frames[id];
      foreach (frame.lines[line]) begin
        if (frame.lines[line].in_frame && frame.lines[line].residency != RESIDENT) begin
          missing++;
        end
      end
    end
    if (missing > 0) begin
      fail($sformatf("%s: %0d lines of frames %0d to %0d were not resident", where, missing, first_frame, last_frame));
    end
  endfunction

  // new settings early in the blanking, so that the next sof is well clear of the crossing
  task automatic between_frames(hr_settings_t settings);
    configure(settings);
    idle_pixels(FRAME_BLANKING);
  endtask

  task automatic drain();
    idle_pixels(LATENCY + 20);
  endtask

  // runs

  task automatic run_workload();
    frame_plan_t plan;
    longint outputs;
    longint span;
    int processed;
    start_up(settings_with(96, 16));
    start_refill();
    plan = default_plan();
    plan.line_gap = 0;
    for (int frame = 0; frame < 3; frame++) begin
      send(plan);
    end
    drain();
    require_resident(0, 2, "workload");
    outputs = 0;
    span = 0;
    processed = 0;
    for (int id = 0; id < 3; id++) begin
      outputs += frames[id].outputs;
      span += frames[id].last_output - frames[id].first_output + 1;
      processed += frames[id].processed;
    end
    check_counters("workload");
    $display("NOTE %0d pixels changed by processing in three frames", processed);
    if (processed == 0) begin
      fail("no pixel was changed by processing");
    end
    $display("FIGURE pixels_per_cycle %0.3f", span > 0 ? real'(outputs) / real'(span) : 0.0);
  endtask

  task automatic run_phases();
    frame_plan_t plan;
    int phases[4];

    // phases off the multiples of 16, so that the low product bits reach the rounding
    phases = '{37, 93, 201, 0};
    start_up(settings_with(phases[0], 16));
    start_refill();
    plan = default_plan();
    plan.occ_mode = OCC_RANDOM;
    plan.side_mode = SIDE_PIXEL;
    plan.blank_after = 100;
    for (int k = 0; k < 4; k++) begin
      plan.vector_mode = k % 2 == 0 ? VECTORS_FINE : VECTORS_SMALL;
      send(plan);
      if (k < 3) begin
        between_frames(settings_with(phases[k + 1], 16));
      end
    end
    drain();
    require_resident(0, 3, "phases");
    for (int id = 0; id < 4; id++) begin
      if (frames[id].settings[0].phase != phases[id]) begin
        fail($sformatf("bench: frame %0d ran at phase %0d", id, frames[id].settings[0].phase));
      end
    end
    check_counters("phases");
  endtask

  task automatic run_edges();
    frame_plan_t plan;
    hr_settings_t settings;
    start_up(settings_with(128, 20));
    start_refill();
    plan = default_plan();
    plan.lines = 20;
    plan.occ_mode = OCC_EDGES;
    plan.vector_mode = VECTORS_EXTREME;
    plan.side_mode = SIDE_PIXEL;
    plan.blank_after = 100;
    send(plan);
    between_frames(settings_with(255, 20));
    send(plan);
    between_frames(settings_with(1, 20));
    send(plan);
    drain();
    require_resident(0, 2, "edges");
    check_counters("edges");
  endtask

  task automatic run_candidates();
    frame_plan_t plan;
    hr_settings_t settings[4];
    settings[0] = settings_with(128, 12);
    settings[1] = settings_with(160, 12);
    settings[1].base = 0;
    settings[1].shift = 0;
    settings[1].bonus = 15;
    settings[2] = settings_with(90, 12);
    settings[2].base = 15;
    settings[2].shift = 3;
    settings[2].bonus = 1;
    settings[3] = settings_with(128, 12);
    settings[3].base = 7;
    settings[3].shift = 15;
    settings[3].bonus = 0;
    start_up(settings[0]);
    start_refill();
    plan = default_plan();
    plan.occ_mode = OCC_ALL;
    plan.vector_mode = VECTORS_RANDOM;
    plan.side_mode = SIDE_PIXEL;
    plan.lines = 12;
    plan.blank_after = 100;
    for (int k = 0; k < 4; k++) begin
      send(plan);
      if (k < 3) begin
        between_frames(settings[k + 1]);
      end
    end
    drain();
    check_counters("candidates");
  endtask

  task automatic run_registers();
    ahb_result_t results[$];
    logic [31:0] data;
    frame_plan_t plan;
    hr_settings_t first;
    hr_settings_t second;
    logic [11:0] unmapped[3];

    start_up(settings_with(128, 16), 1'b0);

    // reset values and ID
    expect_register(ADDRESS_ID, final_revision ? ID_BASE | 32'h1 : ID_BASE, "ID");
    expect_register(ADDRESS_STATUS, 32'h2, "STATUS after start-up");
    expect_register(ADDRESS_COUNT0, 32'h0, "COUNT0 after reset");
    expect_register(ADDRESS_COUNT1, 32'h0, "COUNT1 after reset");
    expect_register(ADDRESS_COUNT2, 32'h0, "COUNT2 after reset");
    expect_register(ADDRESS_COMMIT, 32'h0, "COMMIT idle");

    // unused bits
    bus('{op(1'b1, ADDRESS_CTRL, 32'hFFFF_FFFF), op(1'b1, ADDRESS_PHASE, 32'hFFFF_FFFF),
          op(1'b1, ADDRESS_HEIGHT, 32'hFFFF_FFFF), op(1'b1, ADDRESS_WEIGHT, 32'hFFFF_FFFF),
          op(1'b1, ADDRESS_CSCALE, 32'hFFFF_FFFF), op(1'b1, ADDRESS_ID, 32'h0)}, results);
    expect_register(ADDRESS_CTRL, 32'h1, "CTRL unused bits");
    expect_register(ADDRESS_PHASE, 32'hFF, "PHASE unused bits");
    expect_register(ADDRESS_HEIGHT, 32'h7FF, "HEIGHT unused bits");
    expect_register(ADDRESS_WEIGHT, 32'hFFF, "WEIGHT unused bits");
    expect_register(ADDRESS_CSCALE, final_revision ? 32'hF : 32'h0, "CSCALE");
    expect_register(ADDRESS_ID, final_revision ? ID_BASE | 32'h1 : ID_BASE, "ID after a write");

    // unmapped addresses
    unmapped = '{12'h02C, 12'h400, 12'hFFC};
    foreach (unmapped[k]) begin
      write_register(unmapped[k], 32'hA5A5_A5A5);
      expect_register(unmapped[k], 32'h0, "unmapped address");
    end

    // sizes and alignment
    bus('{op(1'b1, ADDRESS_PHASE, 32'h11, 3'd0), op(1'b1, ADDRESS_PHASE, 32'h22, 3'd1), op(1'b0, ADDRESS_PHASE, 0, 3'd0),
          op(1'b1, ADDRESS_PHASE + 12'h1, 32'h33), op(1'b1, ADDRESS_PHASE + 12'h2, 32'h44), op(1'b0, ADDRESS_CTRL + 12'h3),
          op(1'b1, ADDRESS_COMMIT, 32'h0, 3'd1), op(1'b0, ADDRESS_PHASE)}, results);
    for (int k = 0; k < 7; k++) begin
      if (!results[k].error) begin
        fail($sformatf("byte, halfword or misaligned transfer %0d got OKAY", k));
      end
    end
    if (results[7].error || results[7].data !== 32'hFF) begin
      fail($sformatf("PHASE reads 0x%08h after refused writes", results[7].data));
    end
    expect_register(ADDRESS_COMMIT, 32'h0, "COMMIT after a halfword COMMIT");

    // back-to-back write and read of one register: the read returns the old value
    bus('{op(1'b1, ADDRESS_PHASE, 32'h40), op(1'b0, ADDRESS_PHASE), op(1'b0, ADDRESS_PHASE)}, results);
    if (results[1].data !== 32'hFF || results[2].data !== 32'h40) begin
      fail($sformatf("read in the data phase of a write gave 0x%08h, then 0x%08h", results[1].data, results[2].data));
    end

    // staging write and COMMIT back to back, then a COMMIT while BUSY, with no sof to take the first
    first = settings_with(40, 16);
    first.base = 12;
    first.shift = 4;
    first.bonus = 2;
    stage(settings_with(128, 16));
    first.cscale = 0;
    bus('{op(1'b1, ADDRESS_WEIGHT, 32'h24C), op(1'b1, ADDRESS_PHASE, 32'd40), op(1'b1, ADDRESS_COMMIT),
          op(1'b0, ADDRESS_COMMIT)}, results);
    if (results[2].error) begin
      fail("COMMIT after staging writes got ERROR");
    end
    read_register(ADDRESS_COMMIT, data);
    if (data !== 32'h1) begin
      fail($sformatf("COMMIT reads 0x%08h while a request waits for a sof", data));
    end
    second = settings_with(200, 16);
    bus('{op(1'b1, ADDRESS_PHASE, 32'd200), op(1'b1, ADDRESS_COMMIT)}, results);
    if (!results[1].error) begin
      fail("COMMIT while BUSY got OKAY");
    end

    // the frame must use the first COMMIT, the refused one changed nothing
    start_refill();
    plan = default_plan();
    plan.occ_mode = OCC_ALL;
    plan.lines = 16;
    send(plan);
    drain();
    if (frames[0].settings[0].phase != 40 || frames[0].settings[0].base != 12) begin
      fail("bench: the first frame did not take the first COMMIT");
    end
    wait_not_busy();
    require_resident(0, 0, "registers");

    // ENABLE off for one frame, in which every pixel passes through, then on again
    write_register(ADDRESS_CTRL, 32'h0);
    expect_register(ADDRESS_CTRL, 32'h0, "CTRL with ENABLE 0");
    commit();
    idle_pixels(SETTLE_CYCLES);
    send(plan);
    write_register(ADDRESS_CTRL, 32'h1);
    expect_register(ADDRESS_CTRL, 32'h1, "CTRL with ENABLE 1");
    commit();
    idle_pixels(SETTLE_CYCLES);
    send(plan);
    drain();
    require_resident(1, 2, "registers, ENABLE");
    if (frames[1].settings[0].enable || !frames[2].settings[0].enable) begin
      fail("bench: the ENABLE frames did not take their COMMITs");
    end
    if (frames[2].processed == 0) begin
      fail("no pixel was processed after ENABLE returned to 1");
    end
    wait_not_busy();

    // STATUS: PIX_RESET is set while the pixel domain is in reset, and set wins over a clear
    write_register(ADDRESS_STATUS, 32'h6);
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS after a clear");
    assert_pixel_reset();
    wait_pixel_status(1'b1);
    write_register(ADDRESS_STATUS, 32'h2);
    expect_register(ADDRESS_STATUS, 32'h3, "STATUS, clear during reset");

    // COMMIT while the pixel domain is in reset
    bus('{op(1'b1, ADDRESS_COMMIT), op(1'b0, ADDRESS_COMMIT)}, results);
    if (!results[0].error) begin
      fail("COMMIT during pixel reset got OKAY");
    end
    if (results[1].data !== 32'h0) begin
      fail("a refused COMMIT raised BUSY");
    end
    release_pixel_reset();
    wait_pixel_status(1'b0);
    expect_register(ADDRESS_STATUS, 32'h2, "STATUS after the pixel reset");
    write_register(ADDRESS_STATUS, 32'h2);
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS cleared");
    check_counters("registers");
  endtask

  // STATUS and BUSY once the resets are over, and the reset values in the next frame
  task automatic overlap_status(logic [31:0] status, string where, frame_plan_t plan);
    logic [31:0] data;
    int frame_id;
    wait_pixel_status(1'b0);
    read_register(ADDRESS_COMMIT, data);
    if (data[0] !== 1'b0) begin
      fail($sformatf("%s: BUSY reads 1 after the resets", where));
    end
    wait_not_busy();
    read_register(ADDRESS_STATUS, data);
    if (data !== status) begin
      fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h", where, data, status));
    end
    frame_id = next_frame_id;
    send(plan);
    if (frames[frame_id].settings[0] != SETTINGS_RESET) begin
      fail($sformatf("bench: %s: the frame after the resets did not take the reset values", where));
    end
    check_counters(where);
  endtask

  task automatic run_pixreset();
    frame_plan_t plan;
    logic [31:0] data;
    ahb_result_t results[$];
    hr_settings_t programmed;
    hr_settings_t one_line;
    frame_plan_t short_frame;
    int frame_before;

    programmed = settings_with(64, 16);
    programmed.base = 10;
    programmed.shift = 5;
    programmed.bonus = 3;
    start_up(programmed);
    start_refill();
    plan = default_plan();
    plan.occ_mode = OCC_ALL;
    send(plan);

    // reset in mid-line and mid-refill, released in the gap after the line, with beats, refill words and a bus
    // access right after it ends
    plan.lines = 16;
    fork
      send(plan);
      begin
        wait (lines_done == 5 && column == 300);
        assert_pixel_reset();
        @(negedge clk_pix iff mv_valid === 1'b0);
        release_pixel_reset();
        bus('{op(1'b0, ADDRESS_STATUS)}, results);
        if (results[0].data[1] !== 1'b1) begin
          fail("PIX_RESET not set after a pixel reset");
        end
      end
    join
    frame_before = next_frame_id;

    // The snapshot is back at its reset values, so this frame's lines 12 onwards underrun with HEIGHT 1,080. Its
    // sof is the first after the reset and no framing error.
    send(plan);
    if (frames[frame_before].settings[0] != SETTINGS_RESET) begin
      fail("bench: the frame after the pixel reset did not take the reset values");
    end
    if (frames[frame_before].processed == 0) begin
      fail("no pixel was processed in the frame after the pixel reset");
    end
    check_counters("pixreset, frame after the reset", 1'b0);

    // a pending COMMIT is cancelled by a pixel reset
    write_register(ADDRESS_STATUS, 32'h6);
    configure(programmed);
    read_register(ADDRESS_COMMIT, data);
    if (data[0] !== 1'b1) begin
      fail("BUSY not set by a COMMIT");
    end
    pixel_reset(4);
    wait_pixel_status(1'b0);
    wait_not_busy();
    read_register(ADDRESS_STATUS, data);
    if (data[2:1] !== 2'b11) begin
      fail($sformatf("STATUS 0x%08h after a cancelled COMMIT", data));
    end
    write_register(ADDRESS_STATUS, 32'h6);
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS cleared after the cancel");
    frame_before = next_frame_id;
    send(plan);
    if (frames[frame_before].settings[0] != SETTINGS_RESET) begin
      fail("bench: the cancelled COMMIT reached a frame");
    end

    // A reset of one or two cycles while a COMMIT waits, with the sof a few cycles after it, cancels the request.
    // The frame keeps HEIGHT 1,080, where the committed HEIGHT 1 would make its second line a framing error.
    one_line = programmed;
    one_line.height = 1;
    short_frame = plan;
    short_frame.lines = 2;
    short_frame.blank_after = 100;
    for (int k = 0; k < 8; k++) begin
      write_register(ADDRESS_STATUS, 32'h6);
      configure(one_line);
      pixel_reset(1 + k % 2);
      repeat (k / 2) @(negedge clk_pix);
      #(pix_period / 4.0);
      frame_before = next_frame_id;
      send(short_frame);
      if (!frames.exists(frame_before)) begin
        fail($sformatf("bench: the sof of short reset %0d was not taken", k));
        break;
      end
      $display("NOTE short reset %0d: sof registered %0d edges after the pin rose", k,
               frames[frame_before].lines[0].first_cycle + 3 - pix_accept_from);
      if (frames[frame_before].settings[0] != SETTINGS_RESET) begin
        fail("bench: the COMMIT cancelled by a short reset reached a frame");
      end
      wait_pixel_status(1'b0);
      wait_not_busy();
      read_register(ADDRESS_STATUS, data);
      if (data[2:1] !== 2'b11) begin
        fail($sformatf("STATUS 0x%08h after a COMMIT cancelled by a short reset", data));
      end
      check_counters($sformatf("pixreset, short reset %0d", k));
    end

    // two pixel resets close together around one COMMIT, STATUS read once both are over
    for (int k = 0; k < 3; k++) begin
      write_register(ADDRESS_STATUS, 32'h6);
      if (k == 0) begin
        pixel_reset(2);
        pixel_reset(1);
        overlap_status(32'h2, "two pixel resets without a COMMIT", short_frame);
      end else begin
        configure(one_line);
        pixel_reset(2);
        repeat (k) @(posedge clk_fab);
        pixel_reset(1 + k);
        overlap_status(32'h6, $sformatf("two pixel resets %0d clk_fab edges apart with a COMMIT pending", k), short_frame);
      end
    end

    // a COMMIT accepted as soon as PIX_IN_RESET falls, and the second reset before a sof takes it
    write_register(ADDRESS_STATUS, 32'h6);
    stage(one_line);
    pixel_reset(2);
    wait_pixel_status(1'b0);
    commit();
    pixel_reset(2);
    overlap_status(32'h6, "COMMIT between two resets", short_frame);

    // the same COMMIT taken at a sof and acknowledged before the second reset
    write_register(ADDRESS_STATUS, 32'h6);
    stage(programmed);
    pixel_reset(2);
    wait_pixel_status(1'b0);
    commit();
    idle_pixels(40);
    frame_before = next_frame_id;
    send(short_frame);
    wait_not_busy();
    if (frames[frame_before].settings[0] != programmed) begin
      fail("bench: the COMMIT between two resets did not reach the frame between them");
    end
    pixel_reset(2);
    overlap_status(32'h2, "COMMIT acknowledged between two resets", short_frame);

    // COMMIT from one clk_fab cycle before the reset to well inside it: OKAY is cancelled, ERROR changes nothing
    for (int k = 0; k < 6; k++) begin
      write_register(ADDRESS_STATUS, 32'h6);
      stage(one_line);
      fork
        begin
          @(posedge clk_fab);
          @(posedge clk_fab);
          assert_pixel_reset();
          repeat (10) @(posedge clk_pix);
          release_pixel_reset();
        end
        begin
          @(posedge clk_fab);
          repeat (k) @(posedge clk_fab);
          bus('{op(1'b1, ADDRESS_COMMIT)}, results);
        end
      join
      if (k >= 4 && !results[0].error) begin
        fail($sformatf("COMMIT at reset offset %0d got OKAY", k - 1));
      end
      if (results[0].error) begin
        overlap_status(32'h2, $sformatf("COMMIT at reset offset %0d, ERROR", k - 1), short_frame);
      end else begin
        overlap_status(32'h6, $sformatf("COMMIT at reset offset %0d, OKAY", k - 1), short_frame);
      end
    end

    // a new COMMIT restores the programmed settings
    between_frames(programmed);
    frame_before = next_frame_id;
    send(plan);
    send(plan);
    drain();
    if (frames[frame_before].settings[0] != programmed) begin
      fail("bench: the new COMMIT did not reach the frame");
    end
    check_counters("pixreset");
  endtask

  task automatic run_fabreset();
    frame_plan_t plan;
    ahb_result_t results[$];
    hr_settings_t programmed;
    hr_settings_t later;
    int frame_before;

    programmed = settings_with(48, 16);
    programmed.base = 14;
    programmed.shift = 7;
    programmed.bonus = 6;
    start_up(programmed);
    start_refill();
    plan = default_plan();
    plan.occ_mode = OCC_ALL;
    send(plan);

    // reset in mid-frame, then a write in the first cycle after the release
    fork
      send(plan);
      begin
        wait (lines_done == 4);
        bus('{op(1'b1, ADDRESS_PHASE, 32'h33), op(1'b0, ADDRESS_WEIGHT), op(1'b0, ADDRESS_CTRL),
              op(1'b0, ADDRESS_HEIGHT), op(1'b0, ADDRESS_WEIGHT), op(1'b0, ADDRESS_COMMIT),
              op(1'b0, ADDRESS_STATUS), op(1'b0, ADDRESS_PHASE)}, results, 5);
        if (results[0].error || results[7].data !== 32'h33) begin
          fail($sformatf("write in the first cycle after the fabric reset: PHASE reads 0x%08h", results[7].data));
        end
        if (results[2].data !== 32'h1 || results[3].data !== 32'h438 || results[4].data !== 32'h468
            || results[5].data !== 32'h0 || results[6].data !== 32'h0) begin
          fail($sformatf("registers after the fabric reset: CTRL 0x%08h HEIGHT 0x%08h WEIGHT 0x%08h COMMIT 0x%08h STATUS 0x%08h",
                         results[2].data, results[3].data, results[4].data, results[5].data, results[6].data));
        end
      end
    join

    // the pixel domain kept its snapshot
    frame_before = next_frame_id;
    send(plan);
    if (frames[frame_before].settings[0] != programmed) begin
      fail("bench: the frame after the fabric reset lost the snapshot");
    end

    // a COMMIT dropped by a fabric reset never reaches a frame
    later = settings_with(180, 16);
    configure(later);
    bus('{op(1'b0, ADDRESS_COMMIT)}, results, 3);
    if (results[0].data !== 32'h0) begin
      fail("BUSY still set after the fabric reset");
    end
    frame_before = next_frame_id;
    send(plan);
    drain();
    if (frames[frame_before].settings[0] != programmed) begin
      fail("bench: the dropped COMMIT reached a frame");
    end
    check_counters("fabreset");
    between_frames(later);
    frame_before = next_frame_id;
    send(plan);
    drain();
    if (frames[frame_before].settings[0] != later) begin
      fail("bench: the COMMIT after the fabric reset did not reach the frame");
    end
  endtask

  task automatic run_framing();
    frame_plan_t plan;
    frame_plan_t faulty;
    int error_columns[7];
    int first_cut;
    start_up(settings_with(128, 16));
    start_refill();
    plan = default_plan();
    plan.occ_mode = OCC_ALL;
    send(plan);

    // a dropped beat that carries eol
    faulty = plan;
    faulty.error_kind = ERROR_DROPPED_EOL;
    faulty.error_line = 3;
    send(faulty);

    // a short line followed at once by the next one
    faulty = plan;
    faulty.line_gap = 0;
    faulty.error_kind = ERROR_SHORT_LINE;
    faulty.error_line = 5;
    faulty.error_column = 1020;
    send(faulty);

    // a long line
    faulty = plan;
    faulty.error_kind = ERROR_LONG_LINE;
    faulty.error_line = 2;
    faulty.error_column = 1028;
    send(faulty);

    // a gap inside a line
    faulty = plan;
    faulty.error_kind = ERROR_GAP;
    faulty.error_line = 4;
    faulty.error_column = 501;
    send(faulty);

    // a dropped beat inside a line, interpolated pixel missing
    faulty = plan;
    faulty.error_kind = ERROR_DROPPED_BEAT;
    faulty.error_line = 7;
    faulty.error_column = 77;
    send(faulty);

    // an error at each column within a block, in frames that end with the faulty line
    error_columns = '{1, 130, 257, 391, 512, 604, 886};
    first_cut = next_frame_id;
    for (int k = 0; k < 7; k++) begin
      faulty = plan;
      faulty.lines = 2;
      faulty.error_kind = k % 3 == 1 ? ERROR_GAP : ERROR_DROPPED_BEAT;
      faulty.error_line = 1;
      faulty.error_column = error_columns[k];
      faulty.blank_after = REFILL_CATCH_UP;
      send(faulty);
    end
    send(plan);
    require_resident(first_cut, next_frame_id - 1, "framing, error columns");
    check_counters("framing, line errors");

    // frames with the wrong line count: short, then long
    faulty = plan;
    faulty.lines = 13;
    send(faulty);
    send(plan);
    faulty.lines = 18;
    send(faulty);
    send(plan);

    // a short refill line, counted at that stream's next sof
    refill_short_serial[0] = refill_sent_serial[0] + 1;
    send(plan);
    send(plan);
    send(plan);
    drain();
    if (framing_low < 7) begin
      fail($sformatf("bench: only %0d framing errors counted by the model", framing_low));
    end
    check_counters("framing");
  endtask

  task automatic run_align();
    frame_plan_t plan;
    int underrun_before;
    int first_gapped;
    start_up(settings_with(128, 16));
    start_refill();
    plan = default_plan();
    plan.occ_mode = OCC_RANDOM;
    send(plan);

    // the previous-frame stream stops for a frame and comes back one frame out of step
    refill_run[0] = 1'b0;
    send(plan);
    refill_run[0] = 1'b1;
    send(plan);
    send(plan);

    // an underrun in mid-frame and the recovery
    underrun_before = underrun_low;
    plan.line_gap = 0;
    fork
      send(plan);
      begin
        wait (lines_done == 3);
        refill_run[1] = 1'b0;
        repeat (3000) @(posedge clk_pix);
        refill_run[1] = 1'b1;
      end
    join
    if (underrun_low == underrun_before) begin
      fail("bench: the stopped stream caused no underrun");
    end
    plan.line_gap = 12;
    send(plan);
    drain();
    require_resident(next_frame_id - 1, next_frame_id - 1, "align, recovery");

    // Gaps of varied length between lines, so that each line starts while the refill is partway through the line
    // after its window, with that line's words at varied places in the write buffer.
    plan.occ_mode = OCC_ALL;
    plan.line_gap = 24;
    plan.gap_spread = 64;
    first_gapped = next_frame_id;
    plan.vector_mode = VECTORS_ZERO;
    send(plan);
    plan.vector_mode = VECTORS_MOTION;
    send(plan);
    drain();
    require_resident(first_gapped, first_gapped + 1, "align, varied gaps");
    check_counters("align");
  endtask

  task automatic run_settings();
    frame_plan_t plan;
    hr_settings_t one;
    hr_settings_t two;
    int shifts[6];
    one = settings_with(64, 16);
    two = settings_with(192, 16);
    two.base = 11;
    two.bonus = 9;
    start_up(one);
    start_refill();
    plan = default_plan();
    plan.occ_mode = OCC_ALL;
    plan.blank_after = 0;
    plan.line_gap = 4;

    // a COMMIT well before a frame boundary with no blanking
    queue_frame(plan);
    queue_frame(plan);
    wait (pix_frame == 0 && lines_done == 15 && column == 100);
    configure(two);
    wait_frames();
    if (frames[0].settings[0] != one || frames[1].settings[0] != two) begin
      fail("bench: COMMIT before the boundary was not placed at the boundary");
    end
    require_resident(0, 0, "settings, boundary");

    // a COMMIT that meets the sof, at several small offsets around the crossing time
    shifts = '{-3, -1, 1, 3, 5, 7};
    for (int k = 0; k < 6; k++) begin
      queue_frame(plan);
    end
    plan.blank_after = FRAME_BLANKING;
    queue_frame(plan);
    for (int k = 0; k < 6; k++) begin
      stage(k % 2 == 0 ? one : two);
      wait (pix_frame == 2 + k && lines_done == 15 && column == COLUMNS - 8 + shifts[k]);
      commit();
    end
    wait_frames();
    drain();
    check_counters("settings");
  endtask

  initial begin : main
    realtime limit;
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    pixel_random = new(longint'(seed));
    pixel_driver_on = 1'b1;
    case (test_name)
      "workload": run_workload();
      "phases": run_phases();
      "edges": run_edges();
      "candidates": run_candidates();
      "registers": run_registers();
      "pixreset": run_pixreset();
      "fabreset": run_fabreset();
      "framing": run_framing();
      "align": run_align();
      "settings": run_settings();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    if (measured_latency < 0) begin
      fail("no output pixel was seen");
    end else begin
      $display("FIGURE latency_cycles %0d", measured_latency);
    end
    $display("NOTE %0d output pixels checked", outputs_checked);
    foreach (frames[id]) begin
      int open_lines;
      int decided_lines;
      open_lines = 0;
      decided_lines = 0;
      foreach (frames[id].lines[key]) begin
        if (frames[id].lines[key].residency == UNCERTAIN) begin
          if (frames[id].lines[key].choice == OPEN) begin
            open_lines++;
          end else begin
            decided_lines++;
          end
        end
      end
      if (frames[id].alternatives == 2 || open_lines + decided_lines > 0) begin
        $display("NOTE frame %0d: settings %s, %0d close lines decided by their pixels, %0d left open", id,
                 frames[id].alternatives == 1 ? "certain" : frames[id].chosen < 0 ? "left open" :
                 frames[id].chosen == 0 ? "of the frame before" : "of the late COMMIT", decided_lines, open_lines);
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(3.0e6);
    $display("BENCH FAIL watchdog: run %s still going at %0t", test_name, $realtime);
    $finish;
  end

endmodule
