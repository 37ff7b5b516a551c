module hr_cand
  import hr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        mv_valid,
  input  logic [39:0] mv_data,
  input  logic        ip_valid,
  input  logic [15:0] ip_data,

  input  config_t     pixel_config,
  output logic        pixel_sof,

  input  logic        prev_matched,
  input  logic [10:0] prev_lines_written,
  input  logic        prev_framing_error,
  input  logic        next_matched,
  input  logic [10:0] next_lines_written,
  input  logic        next_framing_error,
  output logic        pixel_done,
  output logic [10:0] lines_fetched,

  output logic        candidate_valid,
  output logic [2:0]  candidate_index,
  output vector_t     candidate_vector,
  output logic [6:0]  candidate_block,
  output logic [7:0]  candidate_phase,
  output logic [3:0]  candidate_slot,
  output logic [2:0]  candidate_lines_above,
  output logic [2:0]  candidate_lines_below,
  output logic        candidate_half,

  output logic        delayed_valid,
  output logic        delayed_process,
  output logic        delayed_sof,
  output logic        delayed_eol,
  output logic        delayed_side,
  output pixel_t      delayed_ip,
  output logic [2:0]  early_column,
  output logic        early_half,
  output config_t     aligned_config,

  output counters_t   counters
);

  localparam int LAST_STAGE = 21;
  localparam int LAST_KILL_STAGE = 9;
  localparam int CAPTURE_STAGE = 6;
  localparam logic [10:0] LINE_END = 11'(COLUMNS);
  localparam logic [3:0] DRAIN_CYCLES = 4'd12;
  localparam bit ROW_ABOVE_USED = N_CAND > 4;

  // port registers
  mv_word_t mv_word;
  logic     mv_taken;
  logic     ip_taken;
  logic     beat_sof;
  logic     beat_eol;
  logic     beat_occ;
  logic     beat_side;
  vector_t  beat_current;
  vector_t  beat_previous;
  pixel_t   beat_ip;

  assign mv_word = mv_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mv_taken <= 1'b0;
      ip_taken <= 1'b0;
      beat_sof <= 1'b0;
      beat_eol <= 1'b0;
      beat_occ <= 1'b0;
      beat_side <= 1'b0;
    end else begin
      mv_taken <= mv_valid;
      ip_taken <= ip_valid;
      beat_sof <= mv_word.sof;
      beat_eol <= mv_word.eol;
      beat_occ <= mv_word.occ;
      beat_side <= mv_word.side;
    end
  end

  always_ff @(posedge clk) begin
    beat_current <= mv_word.current;
    beat_previous <= mv_word.prev_field;
    beat_ip <= ip_data;
  end

  // framing of the beat in the port register
  logic        beat;
  logic        dropped;
  logic        sof_flag;
  logic        eol_flag;
  logic [10:0] column;
  logic [10:0] column_before;
  logic        in_frame;
  logic        frame_id;
  logic [10:0] lines_complete;
  logic [3:0]  slot_complete;
  logic        frame_start;
  logic        beat_in_frame;
  logic        gap;
  logic        overrun;
  logic        early_eol;
  logic        misplaced_sof;
  logic        extra_line;
  logic        line_error;
  logic        restart_error;
  logic        line_done;
  logic [3:0]  kill_count;

  assign beat = mv_taken | ip_taken;
  assign dropped = mv_taken ^ ip_taken;
  assign sof_flag = mv_taken & beat_sof;
  assign eol_flag = mv_taken & beat_eol;

  assign frame_start = sof_flag & (column == 11'd0);
  assign beat_in_frame = in_frame | frame_start;

  assign gap = ~beat & (column != 11'd0);
  assign overrun = beat & (column == LINE_END);
  assign early_eol = eol_flag & (column != LINE_END - 11'd1);
  assign misplaced_sof = sof_flag & (column != 11'd0);
  assign extra_line = beat & ~frame_start & (lines_complete >= pixel_config.height);

  // every error but a short frame ends the frame at this column
  assign line_error = beat_in_frame & (gap | overrun | early_eol | misplaced_sof | extra_line | dropped);
  assign restart_error = in_frame & frame_start & (lines_complete != pixel_config.height);
  assign line_done = eol_flag & beat_in_frame & ~line_error;

  // an error at column e passes through from the first pixel of block (e - 1) / 8
  assign column_before = column - 11'd1;
  assign kill_count = (column == 11'd0) ? 4'd0 : {1'b0, column_before[2:0]} + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column <= '0;
      in_frame <= 1'b0;
      frame_id <= 1'b0;
      lines_complete <= '0;
      slot_complete <= '0;
    end else begin
      if (!beat || eol_flag) begin
        column <= '0;
      end else if (column != LINE_END) begin
        column <= column + 11'd1;
      end

      in_frame <= beat_in_frame & ~line_error;

      if (frame_start) begin
        frame_id <= ~frame_id;
        lines_complete <= '0;
        slot_complete <= '0;
      end else if (line_done) begin
        lines_complete <= lines_complete + 11'd1;
        slot_complete <= (slot_complete == 4'(LINE_SLOTS - 1)) ? 4'd0 : slot_complete + 4'd1;
      end
    end
  end

  assign pixel_sof = frame_start;

  // line of the beat in the port register
  logic [10:0] line_number;
  logic [11:0] line_rows_wanted;
  logic [3:0]  line_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_number <= '0;
      line_rows_wanted <= '0;
      line_slot <= '0;
    end else if (beat && column == 11'd0) begin
      line_number <= frame_start ? 11'd0 : lines_complete;
      line_rows_wanted <= frame_start ? 12'd5 : {1'b0, lines_complete} + 12'd5;
      line_slot <= frame_start ? 4'd0 : slot_complete;
    end
  end

  // pixel pipeline
  logic [LAST_STAGE:2]          pixel_present;
  logic [LAST_STAGE:2]          pixel_framed;
  logic [LAST_STAGE:3]          pixel_active;
  logic [LAST_STAGE:2]          pixel_occ;
  logic [LAST_STAGE:2]          pixel_sof_flag;
  logic [LAST_STAGE:2]          pixel_eol_flag;
  logic [LAST_STAGE:2]          pixel_side;
  logic [11:2]                  pixel_frame;
  logic [LAST_STAGE-1:7]        pixel_half;
  logic [CAPTURE_STAGE:2][10:0] pixel_column;
  logic [LAST_STAGE-1:7][2:0]   pixel_column_low;
  pixel_t [LAST_STAGE:2]        pixel_data;
  logic                         beat_stage_2;
  logic [LAST_STAGE-1:2]        kill_mask;

  always_comb begin
    kill_mask = '0;
    for (int stage = 2; stage <= LAST_KILL_STAGE; stage++) begin
      kill_mask[stage] = line_error & (kill_count >= 4'(stage - 1));
    end
  end

  // line decisions at the first beat, once the refill has seen the frame start
  logic        line_start;
  logic        prev_resident;
  logic        next_resident;
  logic        resident_decision;
  logic        line_resident;
  logic        resident_now;
  logic        underrun_seen;
  logic signed [12:0] rows_below;
  logic [2:0]  rows_above_decision;
  logic [2:0]  rows_below_decision;

  assign line_start = beat_stage_2 & (pixel_column[2] == 11'd0);

  // lines 0 to min(H - 1, l + 4) are written
  assign prev_resident = (prev_lines_written >= pixel_config.height)
                       | ({1'b0, prev_lines_written} >= line_rows_wanted);
  assign next_resident = (next_lines_written >= pixel_config.height)
                       | ({1'b0, next_lines_written} >= line_rows_wanted);
  assign resident_decision = prev_matched & next_matched & prev_resident & next_resident;
  assign resident_now = line_start ? resident_decision : line_resident;
  assign underrun_seen = line_start & pixel_framed[2] & ~resident_decision;

  assign rows_below = 13'(pixel_config.height) - 13'(line_number) - 13'sd1;
  assign rows_above_decision = (line_number >= 11'(MAX_DY)) ? 3'(MAX_DY) : line_number[2:0];
  assign rows_below_decision = (rows_below >= 13'sd4) ? 3'(MAX_DY)
                             : (rows_below < 13'sd0) ? 3'd0
                             : rows_below[2:0];

  // line context for the stages after the line decision
  logic [3:0] fetch_slot;
  logic [2:0] fetch_rows_above;
  logic [2:0] fetch_rows_below;
  logic       fetch_row_above;
  logic       fetch_row_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_resident <= 1'b0;
      fetch_slot <= '0;
      fetch_rows_above <= '0;
      fetch_rows_below <= '0;
      fetch_row_above <= 1'b0;
      fetch_row_bank <= 1'b0;
    end else if (line_start) begin
      line_resident <= resident_decision;
      fetch_slot <= line_slot;
      fetch_rows_above <= rows_above_decision;
      fetch_rows_below <= rows_below_decision;
      fetch_row_above <= line_number >= 11'd8;
      fetch_row_bank <= ~line_number[3];
    end
  end

  // block capture and slot order
  logic       capture;
  logic [2:0] slot_index;
  logic       fetch_now;
  logic       block_fetch;
  logic       half_toggle;

  assign slot_index = pixel_column[CAPTURE_STAGE][2:0];
  assign capture = pixel_present[CAPTURE_STAGE] & (slot_index == 3'd0) & ~pixel_column[CAPTURE_STAGE][10];
  assign fetch_now = pixel_framed[CAPTURE_STAGE] & pixel_active[CAPTURE_STAGE];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_present <= '0;
      pixel_framed <= '0;
      pixel_active <= '0;
      pixel_occ <= '0;
      pixel_sof_flag <= '0;
      pixel_eol_flag <= '0;
      pixel_side <= '0;
      pixel_frame <= '0;
      pixel_half <= '0;
      pixel_column <= '0;
      pixel_column_low <= '0;
      beat_stage_2 <= 1'b0;
    end else begin
      pixel_present <= {pixel_present[LAST_STAGE-1:2], beat & ~dropped};
      pixel_framed <= {pixel_framed[LAST_STAGE-1:2] & ~kill_mask, beat & beat_in_frame & ~line_error};
      pixel_active <= {pixel_active[LAST_STAGE-1:3], pixel_config.enable & resident_now};
      pixel_occ <= {pixel_occ[LAST_STAGE-1:2], mv_taken & beat_occ};
      pixel_sof_flag <= {pixel_sof_flag[LAST_STAGE-1:2], sof_flag};
      pixel_eol_flag <= {pixel_eol_flag[LAST_STAGE-1:2], eol_flag};
      pixel_side <= {pixel_side[LAST_STAGE-1:2], mv_taken & beat_side};
      pixel_frame <= {pixel_frame[10:2], frame_start ? ~frame_id : frame_id};
      pixel_half <= {pixel_half[LAST_STAGE-2:7], capture ? ~half_toggle : half_toggle};
      pixel_column <= {pixel_column[CAPTURE_STAGE-1:2], column};
      pixel_column_low <= {pixel_column_low[LAST_STAGE-2:7], slot_index};
      beat_stage_2 <= beat;
    end
  end

  always_ff @(posedge clk) begin
    pixel_data <= {pixel_data[LAST_STAGE-1:2], beat_ip};
  end

  // settings of the pixel's own frame
  // The snapshot changes in the cycle after a sof beat is registered, so stage 3 is the first to see
  // the new frame's values. Carrying them with the pixel keeps a later COMMIT, taken at a sof that
  // follows a framing error within a few cycles, away from the earlier frame's last pixels.
  logic [CAPTURE_STAGE:3][7:0] pixel_phase;
  logic [LAST_STAGE+1:3][11:0] pixel_weights;

  always_ff @(posedge clk) begin
    pixel_phase <= {pixel_phase[CAPTURE_STAGE-1:3], pixel_config.phase};
    pixel_weights <= {pixel_weights[LAST_STAGE:3], pixel_config.bonus, pixel_config.shift, pixel_config.base};
  end

  always_comb begin
    aligned_config = '0;
    {aligned_config.bonus, aligned_config.shift, aligned_config.base} = pixel_weights[LAST_STAGE+1];
  end

  assign delayed_valid = pixel_present[LAST_STAGE];
  assign delayed_process = pixel_framed[LAST_STAGE] & pixel_active[LAST_STAGE] & pixel_occ[LAST_STAGE];
  assign delayed_sof = pixel_sof_flag[LAST_STAGE];
  assign delayed_eol = pixel_eol_flag[LAST_STAGE];
  assign delayed_side = pixel_side[LAST_STAGE];
  assign delayed_ip = pixel_data[LAST_STAGE];

  // the run buffer keeps its own copies of the last stage of these
  assign early_column = pixel_column_low[LAST_STAGE-1];
  assign early_half = pixel_half[LAST_STAGE-1];

  // vectors of this block and the one before
  vector_t block_current;
  vector_t block_previous;
  vector_t left_current;

  always_ff @(posedge clk) begin
    if (beat && column[2:0] == 3'd0 && !column[10]) begin
      block_current <= beat_current;
      block_previous <= beat_previous;
      left_current <= block_current;
    end
  end

  // vector rows
  logic        row_write;
  logic        row_write_bank;
  logic        row_read;
  logic [7:0]  row_read_address;
  logic [1:0]  row_enable;
  logic [1:0]  row_write_enable;
  logic [1:0][7:0]  row_address;
  logic [1:0][31:0] row_write_data;
  logic [1:0][31:0] row_read_data;
  logic [1:0][31:0] row_q;
  logic [6:0]  read_block;

  assign row_write = ROW_ABOVE_USED & pixel_present[2] & pixel_framed[2]
                   & (pixel_column[2][2:0] == 3'd0) & ~pixel_column[2][10]
                   & (line_number[2:0] == 3'd7);
  assign row_write_bank = line_number[3];

  // word b for slots 4 and 5 (the macro holds it), then b - 1 and b + 1
  assign read_block = pixel_column[3][9:3];
  assign row_read = pixel_present[3] & pixel_framed[3] & fetch_row_above & ~pixel_column[3][10]
                  & ((pixel_column[3][2:0] == 3'd4 && N_CAND > 4)
                  || (pixel_column[3][2:0] == 3'd6 && N_CAND > 6)
                  || (pixel_column[3][2:0] == 3'd7 && N_CAND > 7));

  always_comb begin
    case (pixel_column[3][2:0])
      3'd6: row_read_address = {1'b0, read_block - 7'd1};
      3'd7: row_read_address = {1'b0, read_block + 7'd1};
      default: row_read_address = {1'b0, read_block};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_enable <= '0;
      row_write_enable <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        row_write_enable[bank] <= row_write & (row_write_bank == 1'(bank));
        row_enable[bank] <= (row_write & (row_write_bank == 1'(bank)))
                          | (row_read & (fetch_row_bank == 1'(bank)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (row_write && row_write_bank == 1'(bank)) begin
        row_address[bank] <= {1'b0, pixel_column[2][9:3]};
      end else begin
        row_address[bank] <= row_read_address;
      end
      row_write_data[bank] <= {block_previous, block_current};
    end
  end

  sram_256x32 u_vrow_0 (
    .clk        (clk),
    .enable     (row_enable[0]),
    .write      (row_write_enable[0]),
    .address    (row_address[0]),
    .write_data (row_write_data[0]),
    .read_data  (row_read_data[0])
  );

  sram_256x32 u_vrow_1 (
    .clk        (clk),
    .enable     (row_enable[1]),
    .write      (row_write_enable[1]),
    .address    (row_address[1]),
    .write_data (row_write_data[1]),
    .read_data  (row_read_data[1])
  );

  // keep these at the macro pins with no logic in front, because the macro's
  // clock-to-output is over 5 ns at the slow corner
  always_ff @(posedge clk) begin
    row_q <= row_read_data;
  end

  // candidate register
  logic       candidate_row_above;
  logic       candidate_row_bank;
  vector_t    candidate_own;
  vector_t    row_current;
  vector_t    row_previous;
  vector_t    selected;
  logic       first_block;
  logic       last_block;

  assign {row_previous, row_current} = candidate_row_bank ? row_q[1] : row_q[0];
  assign first_block = candidate_block == 7'd0;
  assign last_block = candidate_block == 7'(BLOCKS - 1);

  always_comb begin
    case (slot_index)
      3'd0: selected = block_current;
      3'd1: selected = block_previous;
      3'd2: selected = first_block ? candidate_own : left_current;
      3'd3: selected = last_block ? candidate_own : beat_current;
      3'd4: selected = candidate_row_above ? row_current : candidate_own;
      3'd5: selected = candidate_row_above ? row_previous : candidate_own;
      3'd6: selected = (candidate_row_above && !first_block) ? row_current : candidate_own;
      default: selected = (candidate_row_above && !last_block) ? row_current : candidate_own;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      block_fetch <= 1'b0;
      half_toggle <= 1'b0;
    end else begin
      candidate_valid <= pixel_present[CAPTURE_STAGE] & (32'(slot_index) < N_CAND)
                       & (capture ? fetch_now : block_fetch);
      if (capture) begin
        block_fetch <= fetch_now;
        half_toggle <= ~half_toggle;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_present[CAPTURE_STAGE]) begin
      candidate_index <= slot_index;
      candidate_vector <= selected;
    end
    if (capture) begin
      candidate_block <= pixel_column[CAPTURE_STAGE][9:3];
      candidate_phase <= pixel_phase[CAPTURE_STAGE];
      candidate_slot <= fetch_slot;
      candidate_lines_above <= fetch_rows_above;
      candidate_lines_below <= fetch_rows_below;
      candidate_half <= ~half_toggle;
      candidate_row_above <= fetch_row_above;
      candidate_row_bank <= fetch_row_bank;
      candidate_own <= block_current;
    end
  end

  // refill pacing
  logic       line_fetched;
  logic [3:0] drain;

  assign line_fetched = pixel_framed[11] & pixel_eol_flag[11] & (pixel_frame[11] == frame_id);

  // after an error the done level waits for the fetches already under way
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lines_fetched <= '0;
      pixel_done <= 1'b1;
      drain <= '0;
    end else begin
      if (frame_start) begin
        lines_fetched <= '0;
      end else if (line_fetched) begin
        lines_fetched <= lines_fetched + 11'd1;
      end

      if (line_error) begin
        drain <= DRAIN_CYCLES;
      end else if (frame_start) begin
        drain <= '0;
      end else if (drain != 4'd0) begin
        drain <= drain - 4'd1;
      end

      if (frame_start) begin
        pixel_done <= 1'b0;
      end else if (drain == 4'd1 || (line_fetched && lines_fetched + 11'd1 == pixel_config.height)) begin
        pixel_done <= 1'b1;
      end
    end
  end

  // counters, one cycle after their events
  logic framing_seen;
  logic dropped_seen;
  logic underrun_counted;
  logic prev_error_seen;
  logic next_error_seen;

  function automatic logic [15:0] count_up(logic [15:0] count, logic seen);
    return (seen && count != 16'hFFFF) ? count + 16'd1 : count;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_seen <= 1'b0;
      dropped_seen <= 1'b0;
      underrun_counted <= 1'b0;
      prev_error_seen <= 1'b0;
      next_error_seen <= 1'b0;
      counters <= '0;
    end else begin
      framing_seen <= line_error | restart_error;
      dropped_seen <= dropped;
      underrun_counted <= underrun_seen;
      prev_error_seen <= prev_framing_error;
      next_error_seen <= next_framing_error;
      counters.framing <= count_up(counters.framing, framing_seen);
      counters.dropped <= count_up(counters.dropped, dropped_seen);
      counters.underrun <= count_up(counters.underrun, underrun_counted);
      counters.rf_prev_errors <= count_up(counters.rf_prev_errors, prev_error_seen);
      counters.rf_next_errors <= count_up(counters.rf_next_errors, next_error_seen);
    end
  end

endmodule
