module hr_refill
  import hr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   rf_valid,
  input  logic                   rf_sof,
  input  logic [63:0]            rf_data,
  output logic                   rf_ready,

  output logic [BANKS-1:0]       write_request,
  output logic [BANKS-1:0][7:0]  write_address,
  output logic [BANKS-1:0][63:0] write_data,
  input  logic [BANKS-1:0]       write_taken,

  input  logic [10:0]            height,
  input  logic                   pixel_sof,
  input  logic                   pixel_done,
  input  logic [10:0]            lines_fetched,
  output logic                   matched,
  output logic [10:0]            lines_written,
  output logic                   framing_error
);

  typedef enum logic [1:0] {
    BEHIND,
    MATCHED,
    AHEAD
  } alignment_t;

  logic        ready;
  logic        accept;
  logic        head_valid;
  logic        head_sof;
  logic [63:0] head_data;
  logic        skid_valid;
  logic        skid_sof;
  logic [63:0] skid_data;
  logic        head_load;
  logic        skid_next;

  logic        sof_seen;
  logic        done_seen;
  logic [10:0] fetched_seen;
  logic [10:0] height_seen;

  alignment_t  state;
  alignment_t  state_now;
  logic        pixel_started;
  logic        pixel_finished;
  logic        discard;
  logic [10:0] line_count;
  logic [7:0]  word_count;
  logic [3:0]  bank_index;
  logic [7:0]  bank_address;

  logic        frame_full;
  logic        next_frame_full;
  logic        frame_complete;
  logic        early_line;
  logic        fetched_line;
  logic        within_fetched;
  logic        next_within_fetched;
  logic        line_end;
  logic        line_open;
  logic        sof_open;
  logic [3:0]  head_bank;
  logic [BANKS-1:0] head_select;
  logic        bank_free;
  logic        drop;
  logic        store;
  logic        pop;

  logic [BANKS-1:0] write_entry;
  logic [BANKS-1:0] entry_load;
  logic [BANKS-1:0] entry_line;
  logic [7:0]       entry_address;
  logic             previous_line_open;

  // skid buffer
  assign rf_ready = ready;
  assign accept = rf_valid & ready;
  assign head_load = ~head_valid | pop;
  assign skid_next = (skid_valid | accept) & ~head_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      skid_valid <= 1'b0;
      skid_sof <= 1'b0;
      head_valid <= 1'b0;
      head_sof <= 1'b0;
    end else begin
      ready <= ~skid_next;
      skid_valid <= skid_next;
      if (~skid_valid & accept) begin
        skid_sof <= rf_sof;
      end
      if (head_load) begin
        head_valid <= skid_valid | accept;
        head_sof <= skid_valid ? skid_sof : rf_sof;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (~skid_valid & accept) begin
      skid_data <= rf_data;
    end
    if (head_load & skid_valid) begin
      head_data <= skid_data;
    end else if (head_load & accept) begin
      head_data <= rf_data;
    end
  end

  // pixel path, one cycle late
  // The pixel path's frame start, done level, fetched-line count and height
  // are registered here, because the candidate unit sits across the die.
  // Seeing them a cycle late only holds refill words longer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sof_seen <= 1'b0;
      done_seen <= 1'b1;
      fetched_seen <= '0;
      height_seen <= CONFIG_RESET.height;
    end else begin
      sof_seen <= pixel_sof;
      done_seen <= pixel_done;
      fetched_seen <= lines_fetched;
      height_seen <= height;
    end
  end

  // The state follows sof_seen in the cycle that carries it, so that the
  // residency check of line 0, one cycle after the pixel sof, sees the new frame.
  always_comb begin
    state_now = state;
    if (sof_seen) begin
      state_now = (state == AHEAD) ? MATCHED : BEHIND;
    end
  end

  assign pixel_finished = done_seen & ~sof_seen;

  // frame position of the head word
  // frame_full is registered from the next line count against height, which
  // is height_seen in the cycle that uses it.
  assign frame_complete = (line_count == height_seen) & (word_count == 8'd0);
  assign early_line = line_count < 11'd6;

  always_comb begin
    if (store & head_sof) begin
      next_frame_full = height == 11'd0;
    end else if (line_end) begin
      next_frame_full = {1'b0, line_count} + 12'd1 >= {1'b0, height};
    end else begin
      next_frame_full = line_count >= height;
    end
  end

  // fetched-line comparison for the line count of the next cycle
  // fetched_line is registered from fetched_seen, so it lags the pixel path by
  // two cycles, and it is cleared for the two cycles after a pixel sof, in
  // which fetched_seen still holds the count of the frame before.
  assign within_fetched = {1'b0, line_count} <= {1'b0, fetched_seen} + 12'd5;
  assign next_within_fetched = {1'b0, line_count} < {1'b0, fetched_seen} + 12'd5;
  assign line_end = store & ~head_sof & (word_count == 8'd255);

  // alignment rule
  always_comb begin
    case (state_now)
      BEHIND: line_open = 1'b1;
      MATCHED: line_open = pixel_finished | early_line | (fetched_line & ~sof_seen);
      default: line_open = early_line;
    endcase
  end

  assign sof_open = (state_now == BEHIND) | ((state_now == MATCHED) & pixel_finished);

  // take or hold the head word
  assign head_bank = head_sof ? 4'd0 : bank_index;
  assign head_select = BANKS'(1) << head_bank;
  assign bank_free = ~|(write_request & head_select);
  assign drop = head_valid & ~head_sof & (discard | frame_full);
  assign store = head_valid & ~drop & bank_free & (head_sof ? sof_open : line_open);
  assign pop = drop | store;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= BEHIND;
      pixel_started <= 1'b0;
      discard <= 1'b1;
      line_count <= '0;
      word_count <= '0;
      bank_index <= '0;
      bank_address <= '0;
      framing_error <= 1'b0;
      fetched_line <= 1'b0;
      frame_full <= 1'b0;
    end else begin
      framing_error <= pop & ~discard & (head_sof ? ~frame_complete : frame_full);
      frame_full <= next_frame_full;
      if (sof_seen) begin
        pixel_started <= 1'b1;
      end
      if (store & head_sof) begin
        fetched_line <= ~sof_seen;
      end else begin
        fetched_line <= ~sof_seen & (line_end ? next_within_fetched : within_fetched);
      end
      state <= state_now;
      if (drop) begin
        discard <= 1'b1;
      end
      if (store & head_sof) begin
        // the first sof after a reset goes ahead while the pixel path still waits for its own
        state <= (state_now == BEHIND & (pixel_started | sof_seen)) ? MATCHED : AHEAD;
        discard <= 1'b0;
        line_count <= '0;
        word_count <= 8'd1;
        bank_index <= 4'd1;
        bank_address <= '0;
      end else if (store) begin
        word_count <= word_count + 8'd1;
        if (word_count == 8'd255) begin
          line_count <= line_count + 11'd1;
        end
        bank_index <= (bank_index == 4'd9) ? 4'd0 : bank_index + 4'd1;
        if (bank_index == 4'd9) begin
          bank_address <= bank_address + 8'd1;
        end
      end
    end
  end

  // write buffer, one entry per bank
  // An empty entry takes the head word whether or not it is stored, so the
  // 640 data enables do not wait for the acceptance decision. Only
  // write_request says that an entry holds a word.
  assign write_entry = store ? head_select : '0;
  assign entry_load = head_valid ? head_select & ~write_request : '0;
  assign entry_address = head_sof ? 8'd0 : bank_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_request <= '0;
    end else begin
      write_request <= (write_request & ~write_taken) | write_entry;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (entry_load[b]) begin
        write_address[b] <= entry_address;
        write_data[b] <= head_data;
        entry_line[b] <= ~head_sof & line_count[0];
      end
    end
  end

  // lines written
  // pending entries span at most ten consecutive words, so the parity of
  // their line tells the line before line_count from the current one
  assign previous_line_open = |(write_request & (entry_line ^ {BANKS{line_count[0]}}));
  assign lines_written = (previous_line_open & (line_count != '0)) ? line_count - 11'd1 : line_count;

  assign matched = state_now == MATCHED;

endmodule
