module hr_refill_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import hr_pkg::*;

  typedef enum int {BEHIND, AHEAD, MATCHED} alignment_t;

  typedef struct {
    bit          sof;
    bit          drop;
    int          line;
    int          word;
    logic [63:0] data;
    longint      taken_cycle;
  } word_t;

  localparam int LINE_WORDS = 256;
  // the unit sees the pixel path two cycles late, and words that it drops ahead of a word take a cycle each
  localparam int LATE_CYCLES = 2;
  localparam int LATE_AFTER_DROP_CYCLES = 4;
  localparam int MAX_ERRORS = 20;

  real period_ns = 6.45;
  string test = "steady";
  int seed = 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic                   rf_valid = 1'b0;
  logic                   rf_sof = 1'b0;
  logic [63:0]            rf_data = '0;
  logic                   rf_ready;
  logic [BANKS-1:0]       write_request;
  logic [BANKS-1:0][7:0]  write_address;
  logic [BANKS-1:0][63:0] write_data;
  logic [BANKS-1:0]       write_taken;
  logic [10:0]            height = 11'd12;
  logic                   pixel_sof = 1'b0;
  logic                   pixel_done = 1'b1;
  logic [10:0]            lines_fetched = '0;
  logic                   matched;
  logic [10:0]            lines_written;
  logic                   framing_error;

  logic [BANKS-1:0] bank_busy = '0;

  assign write_taken = write_request & ~bank_busy;

  hr_refill dut (.clk, .rst_n, .rf_valid, .rf_sof, .rf_data, .rf_ready, .write_request, .write_address, .write_data,
                 .write_taken, .height, .pixel_sof, .pixel_done, .lines_fetched, .matched, .lines_written,
                 .framing_error);

  // xorshift, so that a seed gives the same stimulus in every simulator
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int unsigned draw();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int unsigned draw_below(int unsigned limit);
    return draw() % limit;
  endfunction

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'(seed) * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  longint cycle = 0;
  int errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // source of refill words, in stream order
  word_t source[$];
  int valid_percent = 80;

  task automatic push_frame(int lines, int short_line = -1, int short_words = 0, int extra_words = 0);
    for (int line = 0; line < lines; line++) begin
      int words = line == short_line ? short_words : LINE_WORDS;
      for (int word = 0; word < words; word++) begin
        word_t w;
        w.sof = line == 0 && word == 0;
        w.data = {draw(), draw()};
        source.push_back(w);
      end
    end
    for (int extra = 0; extra < extra_words; extra++) begin
      word_t w;
      w.sof = 1'b0;
      w.data = {draw(), draw()};
      source.push_back(w);
    end
  endtask

  task automatic push_words(int count);
    for (int k = 0; k < count; k++) begin
      word_t w;
      w.sof = 1'b0;
      w.data = {draw(), draw()};
      source.push_back(w);
    end
  endtask

  // refill driver
  bit last_ready = 1'b0;

  always @(negedge clk) begin
    if (rf_valid && last_ready) void'(source.pop_front());
    if (rst_n && source.size() > 0 && 32'(valid_percent) > draw_below(100)) begin
      rf_valid <= 1'b1;
      rf_sof <= source[0].sof;
      rf_data <= source[0].data;
    end else begin
      rf_valid <= 1'b0;
      rf_sof <= draw_below(2) != 0;
      rf_data <= {draw(), draw()};
    end
    last_ready <= rf_ready;
  end

  // fetch reads, four consecutive banks in a busy cycle
  int busy_percent = 50;

  always @(negedge clk) begin
    logic [BANKS-1:0] busy;
    int first;
    busy = '0;
    if (32'(busy_percent) > draw_below(100)) begin
      first = draw_below(BANKS);
      for (int k = 0; k < 4; k++) busy[(first + k) % BANKS] = 1'b1;
    end
    bank_busy <= busy;
  end

  // pixel path: sof, then one fetched line every line_cycles, done at HEIGHT lines or after a framing error
  int line_cycles = 300;
  int frame_gap = 100;
  int long_gap = 100;
  bit pixel_running = 1'b0;
  bit pixel_abort = 1'b0;
  int pixel_frames = 0;
  int error_frame = -1;

  task automatic pixel_frame(int error_after);
    @(negedge clk);
    pixel_sof <= 1'b1;
    @(negedge clk);
    pixel_sof <= 1'b0;
    lines_fetched <= '0;
    pixel_done <= 1'b0;
    for (int line = 0; line < 32'(height); line++) begin
      for (int k = 0; k < line_cycles; k++) begin
        @(negedge clk);
        if (pixel_abort) return;
      end
      if (line == error_after) begin
        repeat (12) @(negedge clk);
        pixel_done <= 1'b1;
        return;
      end
      lines_fetched <= lines_fetched + 11'd1;
      if (32'(lines_fetched) + 1 == 32'(height)) pixel_done <= 1'b1;
    end
  endtask

  initial begin
    forever begin
      wait (pixel_running && !pixel_abort);
      pixel_frame(pixel_frames == error_frame ? 2 : -1);
      pixel_frames++;
      for (int k = 0; k < (pixel_frames % 2 == 0 ? long_gap : frame_gap) && !pixel_abort; k++) @(negedge clk);
    end
  end

  // reference of the unit, updated half a cycle after each falling edge
  word_t queue[$];
  alignment_t state = BEHIND;
  alignment_t state_now = BEHIND;
  bit discard = 1'b1;
  int frame_line = 0;
  int frame_word = 0;
  int expected_errors = 0;
  int seen_errors = 0;
  bit sof_last = 1'b0;
  bit pixel_started = 1'b0;
  logic [BANKS-1:0] request_before = '0;
  logic [BANKS-1:0] taken_before = '0;
  logic [BANKS-1:0][7:0] entry_address;
  logic [BANKS-1:0][63:0] entry_data;
  int entry_line [BANKS];
  int words_stored = 0;
  int late = 0;
  int late_most = 0;
  longint drop_cycle = -10;
  int stored_count = 0;
  int dropped_count = 0;
  int state_changes = 0;
  int fetched_before = 0;
  bit done_before = 1'b1;

  function automatic string sof_mark(bit sof);
    if (sof) return " (sof)";
    return "";
  endfunction

  function automatic int bank_of(int line, int word);
    return (LINE_WORDS * (line % BANKS) + word) % BANKS;
  endfunction

  function automatic int address_of(int line, int word);
    return (LINE_WORDS * (line % BANKS) + word) / BANKS;
  endfunction

  // the frame position of a word and whether it is dropped or an error, in stream order
  function automatic void frame_word_in(ref word_t w);
    if (w.sof) begin
      if (!discard && !(frame_line == 32'(height) && frame_word == 0)) expected_errors++;
      discard = 1'b0;
      w.drop = 1'b0;
      w.line = 0;
      w.word = 0;
      frame_line = 0;
      frame_word = 1;
    end else if (discard) begin
      w.drop = 1'b1;
    end else if (frame_line >= 32'(height)) begin
      expected_errors++;
      discard = 1'b1;
      w.drop = 1'b1;
    end else begin
      w.drop = 1'b0;
      w.line = frame_line;
      w.word = frame_word;
      frame_word++;
      if (frame_word == LINE_WORDS) begin
        frame_word = 0;
        frame_line++;
      end
    end
  endfunction

  // earliest cycle by the rule of the specification, from the pixel inputs of that cycle
  function automatic bit allowed(word_t w, alignment_t relation, int fetched, bit finished);
    case (relation)
      BEHIND: return 1'b1;
      MATCHED: return w.sof ? finished : (finished || w.line < 6 || fetched >= w.line - 5);
      default: return !w.sof && w.line < 6;
    endcase
  endfunction

  function automatic void reset_reference();
    queue.delete();
    state = BEHIND;
    state_now = BEHIND;
    discard = 1'b1;
    pixel_started = 1'b0;
    sof_last = 1'b0;
    request_before = '0;
    words_stored = 0;
    late = 0;
    seen_errors = 0;
    expected_errors = 0;
  endfunction

  always @(negedge clk) begin
    #(period_ns / 8.0);
    if (!rst_n) begin
      if (rf_ready !== 1'b0) fail("rf_ready is high in reset");
      if (write_request !== '0) fail("a write request is pending in reset");
      reset_reference();
    end else begin
      logic [BANKS-1:0] rise;
      alignment_t state_before;
      bit pixel_sof_before;
      bit started_before;
      word_t w;
      int bank;
      int written;

      state_before = state_now;
      pixel_sof_before = sof_last;
      started_before = pixel_started;

      // entries of the write buffer
      rise = write_request & ~request_before;
      if ((request_before & ~write_request & ~taken_before) != '0) fail($sformatf("write request %b dropped without a write", request_before & ~write_request & ~taken_before));
      if ((request_before & write_request & taken_before) != '0) fail($sformatf("write request %b kept after its write", request_before & write_request & taken_before));
      if ($countones(rise) > 1) fail($sformatf("%0d words stored in one cycle", $countones(rise)));
      for (int b = 0; b < BANKS; b++) begin
        if (request_before[b] && write_request[b] && (write_address[b] !== entry_address[b] || write_data[b] !== entry_data[b])) begin
          fail($sformatf("bank %0d entry changed while it waited", b));
        end
      end

      // the word stored in the cycle before
      state = state_before;
      if (rise != '0) begin
        if (queue.size() == 0) begin
          fail("a word was stored that was never taken");
        end else begin
          w = queue.pop_front();
          bank = bank_of(w.line, w.word);
          if (!rise[bank]) fail($sformatf("line %0d word %0d went to bank %0d, expected %0d", w.line, w.word, $clog2(32'(rise)), bank));
          if (write_address[bank] !== 8'(address_of(w.line, w.word))) fail($sformatf("line %0d word %0d at address %0d, expected %0d", w.line, w.word, write_address[bank], address_of(w.line, w.word)));
          if (write_data[bank] !== w.data) fail($sformatf("line %0d word %0d stored with other data", w.line, w.word));
          if (!allowed(w, state_before, fetched_before, done_before)) fail($sformatf("line %0d word %0d%s stored before the rule allows it (%s, %0d lines fetched)", w.line, w.word, sof_mark(w.sof), state_before.name(), fetched_before));
          entry_address[bank] = write_address[bank];
          entry_data[bank] = write_data[bank];
          entry_line[bank] = w.line;
          if (w.sof) begin
            words_stored = 1;
            state = (state_before == BEHIND && started_before) ? MATCHED : AHEAD;
            state_changes++;
          end else begin
            words_stored++;
          end
          stored_count++;
          late = 0;
        end
      end

      // alignment as the unit sees it this cycle, a pixel sof one cycle late
      if (sof_last) pixel_started = 1'b1;
      sof_last = pixel_sof;
      state_now = state;
      if (pixel_sof_before) begin
        state_now = (state == AHEAD) ? MATCHED : BEHIND;
        state_changes++;
      end
      if (matched !== (state_now == MATCHED)) fail($sformatf("matched is %b, expected %s", matched, state_now.name()));

      // lines written: complete lines whose words have all left the buffer
      written = words_stored / LINE_WORDS;
      for (int b = 0; b < BANKS; b++) begin
        if (write_request[b] && entry_line[b] < written) written = entry_line[b];
      end
      if (32'(lines_written) != written) fail($sformatf("lines_written is %0d, expected %0d", lines_written, written));

      // framing errors, counted as each word enters the reference
      if (framing_error === 1'b1) seen_errors++;
      if (seen_errors > expected_errors) fail($sformatf("%0d framing errors, expected at most %0d", seen_errors, expected_errors));

      // words taken this cycle enter the reference; dropped ones leave it at once
      if (rf_valid && rf_ready) begin
        w.sof = rf_sof;
        w.data = rf_data;
        w.taken_cycle = cycle;
        frame_word_in(w);
        if (w.drop) begin
          dropped_count++;
          drop_cycle = cycle;
        end
        else queue.push_back(w);
      end
      if (queue.size() > 3) fail($sformatf("%0d words held beyond the port's buffer", queue.size() - 3));

      // a word that the rule allows, with its bank free, is stored within LATE_CYCLES
      if (queue.size() > 0 && queue[0].taken_cycle < cycle && !write_request[bank_of(queue[0].line, queue[0].word)]
          && allowed(queue[0], state_now, 32'(lines_fetched), pixel_done && !pixel_sof_before)) begin
        if (late > late_most) late_most = late;
        if (late > (cycle - drop_cycle <= 4 ? LATE_AFTER_DROP_CYCLES : LATE_CYCLES)) begin
          fail($sformatf("line %0d word %0d%s not stored %0d cycles after the rule allows it", queue[0].line, queue[0].word, sof_mark(queue[0].sof), late));
        end
        late++;
      end else begin
        late = 0;
      end

      fetched_before = 32'(lines_fetched);
      done_before = pixel_done && !pixel_sof_before;
      request_before = write_request;
      taken_before = write_taken;
    end
  end

  // settles both sides and checks the error count
  task automatic drain(int cycles = 1000);
    repeat (cycles) @(negedge clk);
    #(period_ns / 4.0);
    if (seen_errors != expected_errors) fail($sformatf("%0d framing errors, expected %0d", seen_errors, expected_errors));
  endtask

  task automatic wait_source();
    while (source.size() > 0) @(negedge clk);
  endtask

  // the pixel path's own reset comes with the unit's, and it waits for a new frame
  task automatic pulse_reset(int cycles);
    @(negedge clk);
    #(period_ns / 4.0 + 0.1);
    rst_n = 1'b0;
    pixel_abort = 1'b1;
    pixel_running = 1'b0;
    pixel_sof <= 1'b0;
    lines_fetched <= '0;
    pixel_done <= 1'b1;
    source.delete();
    rf_valid <= 1'b0;
    last_ready <= 1'b0;
    repeat (cycles) @(negedge clk);

    // released just after a clock edge, as by the reset synchronizer
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    pixel_abort = 1'b0;
    fork
      begin
        @(negedge clk);
        #(period_ns / 4.0);
        if (rf_ready !== 1'b0) fail("rf_ready is high in the first cycle after reset");
        @(negedge clk);
        #(period_ns / 4.0);
        if (rf_ready !== 1'b1) fail("rf_ready is not high in the second cycle after reset");
      end
    join_none
  endtask

  task automatic finish_run();
    wait_source();
    while (pixel_done !== 1'b1) @(negedge clk);
    pixel_running = 1'b0;
    drain();
  endtask

  // runs
  task automatic run_steady();
    // the stream starts a frame ahead and holds at line 6 until the pixel path starts, and every other gap
    // between pixel frames is long enough for it to get ahead again
    long_gap = 3000;
    push_frame(12);
    repeat (3000) @(negedge clk);
    if (matched !== 1'b0 || source.size() == 0) fail("the stream did not wait ahead for the first pixel sof");
    for (int frame = 0; frame < 4; frame++) push_frame(12);
    pixel_running = 1'b1;
    finish_run();
  endtask

  task automatic run_behind();
    // the pixel path starts first and runs faster than the stream, which then falls behind
    line_cycles = 100;
    pixel_running = 1'b1;
    repeat (50) @(negedge clk);
    push_frame(12);
    valid_percent = 5;
    push_frame(12);
    repeat (6000) @(negedge clk);
    valid_percent = 80;
    push_frame(12);
    push_frame(12);
    finish_run();
  endtask

  task automatic run_framing();
    // words before the first sof, a short line, words past a frame's end, a short last line, and a pixel frame cut short by an error
    height = 11'd6;
    line_cycles = 280;
    error_frame = 3;
    push_words(40);
    push_frame(6);
    push_frame(6, 3, 100);
    push_frame(6, -1, 0, 30);
    push_frame(6);
    push_frame(6, 5, 255);
    push_frame(6);
    pixel_running = 1'b1;
    finish_run();
    if (expected_errors != 3) fail($sformatf("the run made %0d framing errors, expected 3", expected_errors));
  endtask

  task automatic run_reset();
    // resets in mid-frame, the pixel path first after one of them, and a word in the first cycle after each
    line_cycles = 150;
    for (int round = 0; round < 3; round++) begin
      push_words(20);
      push_frame(12);
      pixel_running = 1'b1;
      repeat (900 + 700 * round) @(negedge clk);
      pulse_reset(1 + round);
      valid_percent = 100;
      push_words(5);
      if (round == 1) begin
        pixel_running = 1'b1;
        repeat (20) @(negedge clk);
      end
      push_frame(12);
      valid_percent = 80;
      repeat (2500) @(negedge clk);
      pixel_running = 1'b1;
      finish_run();
    end
  endtask

  initial begin
    fork
      begin
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        case (test)
          "steady": run_steady();
          "behind": run_behind();
          "framing": run_framing();
          "reset": run_reset();
          default: fail($sformatf("no run named %s", test));
        endcase
      end
      begin
        repeat (400000) @(negedge clk);
        fail("watchdog: the run did not finish");
      end
    join_any
    $display("refill %s: %0d words stored, %0d dropped, %0d framing errors, %0d state changes, stored up to %0d cycles after the rule allows",
             test, stored_count, dropped_count, seen_errors, state_changes, late_most);
    if (errors == 0 && stored_count > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
