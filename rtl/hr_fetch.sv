module hr_fetch
  import hr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   candidate_valid,
  input  logic [2:0]             candidate_index,
  input  vector_t                candidate_vector,
  input  logic [6:0]             candidate_block,
  input  logic [7:0]             candidate_phase,
  input  logic [3:0]             candidate_slot,
  input  logic [2:0]             candidate_lines_above,
  input  logic [2:0]             candidate_lines_below,
  input  logic                   candidate_half,

  output logic [BANKS-1:0]       prev_read_enable,
  output logic [BANKS-1:0][7:0]  prev_read_address,
  input  logic [PAIRS-1:0][63:0] prev_pair_q,
  output logic [BANKS-1:0]       next_read_enable,
  output logic [BANKS-1:0][7:0]  next_read_address,
  input  logic [PAIRS-1:0][63:0] next_pair_q,

  output logic                   load_valid,
  output logic [2:0]             load_index,
  output logic                   load_half,
  output logic [11:0][3:0]       load_prev_positions,
  output logic [11:0][3:0]       load_next_positions,
  output logic [3:0][63:0]       prev_lanes,
  output logic [3:0][63:0]       next_lanes
);

  // frame 0 is the previous frame, frame 1 the next frame
  localparam int FRAMES = 2;
  localparam int LANES = 4;
  localparam int LAST_FIRST_WORD = WORDS_PER_LINE - LANES;

  // phase scaling, as two partial products
  logic signed [4:0]  phase_low;
  logic signed [4:0]  phase_high;
  logic signed [14:0] product_x_low;
  logic signed [14:0] product_x_high;
  logic signed [10:0] product_y_low;
  logic signed [10:0] product_y_high;
  vector_t            scaled_vector;
  logic               scaled_valid;
  logic [2:0]         scaled_index;
  logic               scaled_half;
  logic [6:0]         scaled_block;
  logic [4:0]         scaled_tens;
  logic [3:0]         scaled_units;
  logic [3:0]         scaled_slot;
  logic [2:0]         scaled_above;
  logic [2:0]         scaled_below;

  assign phase_low = {1'b0, candidate_phase[3:0]};
  assign phase_high = {1'b0, candidate_phase[7:4]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= candidate_valid;
    end
  end

  // the first word 2b of the block is kept as tens and units for the bank mapping
  always_ff @(posedge clk) begin
    product_x_low <= phase_low * candidate_vector.vx;
    product_x_high <= phase_high * candidate_vector.vx;
    product_y_low <= phase_low * candidate_vector.vy;
    product_y_high <= phase_high * candidate_vector.vy;
    scaled_vector <= candidate_vector;
    scaled_index <= candidate_index;
    scaled_half <= candidate_half;
    scaled_block <= candidate_block;
    scaled_tens <= 5'(candidate_block / 7'd5);
    scaled_units <= 4'({candidate_block % 7'd5, 1'b0});
    scaled_slot <= candidate_slot;
    scaled_above <= candidate_lines_above;
    scaled_below <= candidate_lines_below;
  end

  // offsets, rounded and clamped
  function automatic logic [6:0] column_offset(logic signed [19:0] scaled);
    logic signed [19:0] rounded;
    rounded = (scaled + 20'sd512) >>> 10;
    if (rounded > 20'(MAX_DX)) begin
      return 7'(MAX_DX);
    end else if (rounded < -20'(MAX_DX)) begin
      return 7'(-MAX_DX);
    end
    return rounded[6:0];
  endfunction

  function automatic logic [3:0] line_offset(logic signed [15:0] scaled);
    logic signed [15:0] rounded;
    rounded = (scaled + 16'sd512) >>> 10;
    if (rounded > 16'(MAX_DY)) begin
      return 4'(MAX_DY);
    end else if (rounded < -16'(MAX_DY)) begin
      return 4'(-MAX_DY);
    end
    return rounded[3:0];
  endfunction

  logic signed [19:0] wide_x;
  logic signed [15:0] wide_y;
  logic signed [19:0] product_x;
  logic signed [15:0] product_y;
  logic signed [19:0] prev_scaled_x;
  logic signed [19:0] next_scaled_x;
  logic signed [15:0] prev_scaled_y;
  logic signed [15:0] next_scaled_y;

  assign wide_x = 20'(scaled_vector.vx);
  assign wide_y = 16'(scaled_vector.vy);
  assign product_x = (20'(product_x_high) <<< 4) + 20'(product_x_low);
  assign product_y = (16'(product_y_high) <<< 4) + 16'(product_y_low);
  assign prev_scaled_x = -product_x;
  assign next_scaled_x = (wide_x <<< 8) - product_x;
  assign prev_scaled_y = -product_y;
  assign next_scaled_y = (wide_y <<< 8) - product_y;

  logic [FRAMES-1:0][6:0] shift_x;
  logic [FRAMES-1:0][3:0] shift_y;
  logic                   shifted_valid;
  logic [2:0]             shifted_index;
  logic                   shifted_half;
  logic [6:0]             shifted_block;
  logic [4:0]             shifted_tens;
  logic [3:0]             shifted_units;
  logic [3:0]             shifted_slot;
  logic [2:0]             shifted_above;
  logic [2:0]             shifted_below;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shifted_valid <= 1'b0;
    end else begin
      shifted_valid <= scaled_valid;
    end
  end

  always_ff @(posedge clk) begin
    shift_x[0] <= column_offset(prev_scaled_x);
    shift_x[1] <= column_offset(next_scaled_x);
    shift_y[0] <= line_offset(prev_scaled_y);
    shift_y[1] <= line_offset(next_scaled_y);
    shifted_index <= scaled_index;
    shifted_half <= scaled_half;
    shifted_block <= scaled_block;
    shifted_tens <= scaled_tens;
    shifted_units <= scaled_units;
    shifted_slot <= scaled_slot;
    shifted_above <= scaled_above;
    shifted_below <= scaled_below;
  end

  // line slot, first word and run offset per frame
  logic [FRAMES-1:0][3:0] word_slot;
  logic [FRAMES-1:0][4:0] word_tens;
  logic [FRAMES-1:0][3:0] word_units;
  logic [FRAMES-1:0][6:0] word_offset;
  logic                   word_valid;
  logic [2:0]             word_index;
  logic                   word_half;

  for (genvar frame = 0; frame < FRAMES; frame++) begin : g_word
    logic signed [3:0]  dy;
    logic signed [3:0]  up_limit;
    logic signed [3:0]  down_limit;
    logic signed [3:0]  dy_clamped;
    logic signed [4:0]  slot_sum;
    logic [3:0]         slot;
    logic signed [6:0]  dx;
    logic signed [6:0]  start_shift;
    logic signed [6:0]  word_step;
    logic signed [9:0]  first_word;
    logic signed [11:0] start_column;
    logic signed [5:0]  units_sum;
    logic               left_edge;
    logic               right_edge;
    logic [4:0]         tens;
    logic [3:0]         units;
    logic [6:0]         offset;

    // the line read stays inside the frame
    assign dy = shift_y[frame];
    assign up_limit = -4'(shifted_above);
    assign down_limit = 4'(shifted_below);
    assign dy_clamped = (dy < up_limit) ? up_limit : (dy > down_limit) ? down_limit : dy;
    assign slot_sum = 5'(shifted_slot) + 5'(dy_clamped);
    assign slot = (slot_sum < 5'sd0) ? 4'(slot_sum + 5'sd10)
                : (slot_sum >= 5'sd10) ? 4'(slot_sum - 5'sd10)
                : 4'(slot_sum);

    // run of 12 pixels from column 8b - 2 + dx in four words
    assign dx = shift_x[frame];
    assign start_shift = dx - 7'sd2;
    assign word_step = start_shift >>> 2;
    assign first_word = 10'({shifted_block, 1'b0}) + 10'(word_step);
    assign start_column = 12'({shifted_block, 3'b000}) + 12'(start_shift);
    assign left_edge = first_word < 10'sd0;
    assign right_edge = first_word > 10'(LAST_FIRST_WORD);

    assign units_sum = 6'(shifted_units) + 6'(word_step);

    always_comb begin
      if (left_edge) begin
        tens = 5'd0;
        units = 4'd0;
        offset = start_column[6:0];
      end else if (right_edge) begin
        tens = 5'(LAST_FIRST_WORD / 10);
        units = 4'(LAST_FIRST_WORD % 10);
        offset = 7'(start_column - 12'(4 * LAST_FIRST_WORD));
      end else begin
        if (units_sum < 6'sd0) begin
          tens = shifted_tens - 5'd1;
          units = 4'(units_sum + 6'sd10);
        end else if (units_sum >= 6'sd10) begin
          tens = shifted_tens + 5'd1;
          units = 4'(units_sum - 6'sd10);
        end else begin
          tens = shifted_tens;
          units = 4'(units_sum);
        end
        offset = {5'd0, start_shift[1:0]};
      end
    end

    always_ff @(posedge clk) begin
      word_slot[frame] <= slot;
      word_tens[frame] <= tens;
      word_units[frame] <= units;
      word_offset[frame] <= offset;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= shifted_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_index <= shifted_index;
    word_half <= shifted_half;
  end

  // bank mapping: g = 256 slot + word, bank = g mod 10, address = g div 10
  logic [FRAMES-1:0][BANKS-1:0]      read_enable;
  logic [FRAMES-1:0][BANKS-1:0][7:0] read_address;
  logic [FRAMES-1:0][3:0]            request_bank;
  logic [FRAMES-1:0][6:0]            request_offset;
  logic                              request_valid;
  logic [2:0]                        request_index;
  logic                              request_half;

  for (genvar frame = 0; frame < FRAMES; frame++) begin : g_bank
    logic [7:0]  slot_tens;
    logic [3:0]  slot_units;
    logic [4:0]  units_sum;
    logic        carry;
    logic [3:0]  first_bank;
    logic [7:0]  first_address;
    logic [7:0]  wrapped_address;
    logic [BANKS-1:0]      enable;
    logic [BANKS-1:0][7:0] address;

    // 256 slot split into tens and units
    always_comb begin
      case (word_slot[frame])
        4'd1: {slot_tens, slot_units} = {8'd25, 4'd6};
        4'd2: {slot_tens, slot_units} = {8'd51, 4'd2};
        4'd3: {slot_tens, slot_units} = {8'd76, 4'd8};
        4'd4: {slot_tens, slot_units} = {8'd102, 4'd4};
        4'd5: {slot_tens, slot_units} = {8'd128, 4'd0};
        4'd6: {slot_tens, slot_units} = {8'd153, 4'd6};
        4'd7: {slot_tens, slot_units} = {8'd179, 4'd2};
        4'd8: {slot_tens, slot_units} = {8'd204, 4'd8};
        4'd9: {slot_tens, slot_units} = {8'd230, 4'd4};
        default: {slot_tens, slot_units} = {8'd0, 4'd0};
      endcase
    end

    assign units_sum = 5'(slot_units) + 5'(word_units[frame]);
    assign carry = units_sum >= 5'd10;
    assign first_bank = carry ? 4'(units_sum - 5'd10) : 4'(units_sum);
    assign first_address = slot_tens + 8'(word_tens[frame]) + 8'(carry);
    assign wrapped_address = first_address + 8'd1;

    // banks below the first bank hold the words after the wrap
    always_comb begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (4'(bank) >= first_bank) begin
          enable[bank] = 4'(bank) - first_bank < 4'(LANES);
          address[bank] = first_address;
        end else begin
          enable[bank] = 4'(bank) + 4'(BANKS) - first_bank < 4'(LANES);
          address[bank] = wrapped_address;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_enable[frame] <= '0;
      end else begin
        read_enable[frame] <= word_valid ? enable : '0;
      end
    end

    always_ff @(posedge clk) begin
      read_address[frame] <= address;
      request_bank[frame] <= first_bank;
      request_offset[frame] <= word_offset[frame];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_index <= word_index;
    request_half <= word_half;
  end

  assign prev_read_enable = read_enable[0];
  assign prev_read_address = read_address[0];
  assign next_read_enable = read_enable[1];
  assign next_read_address = read_address[1];

  // wait for the macro and the bank register
  logic [FRAMES-1:0][3:0] pending_bank;
  logic [FRAMES-1:0][6:0] pending_offset;
  logic                   pending_valid;
  logic [2:0]             pending_index;
  logic                   pending_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    pending_bank <= request_bank;
    pending_offset <= request_offset;
    pending_index <= request_index;
    pending_half <= request_half;
  end

  // lane selection, lane t carries word first + t from the pair that holds its bank
  logic [FRAMES-1:0][LANES-1:0][PAIRS-1:0] lane_select;
  logic [FRAMES-1:0][11:0][3:0]            lane_positions;

  // run pixel e of the block sits at offset + e of the 16 pixels read, clamped
  // to them, so that the alignment needs no adder
  function automatic logic [11:0][3:0] run_positions(logic [6:0] offset);
    logic signed [7:0] position;
    logic [11:0][3:0] positions;
    for (int pixel = 0; pixel < 12; pixel++) begin
      position = 8'(signed'(offset)) + 8'(pixel);
      if (position < 8'sd0) begin
        positions[pixel] = 4'd0;
      end else if (position > 8'sd15) begin
        positions[pixel] = 4'd15;
      end else begin
        positions[pixel] = position[3:0];
      end
    end
    return positions;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      lane_select <= '0;
    end else begin
      load_valid <= pending_valid;
      for (int frame = 0; frame < FRAMES; frame++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          for (int pair = 0; pair < PAIRS; pair++) begin
            lane_select[frame][lane][pair] <= (32'(pending_bank[frame]) + lane) % BANKS % PAIRS == pair;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int frame = 0; frame < FRAMES; frame++) begin
      lane_positions[frame] <= run_positions(pending_offset[frame]);
    end
    load_index <= pending_index;
    load_half <= pending_half;
  end

  assign load_prev_positions = lane_positions[0];
  assign load_next_positions = lane_positions[1];

  always_comb begin
    prev_lanes = '0;
    next_lanes = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        prev_lanes[lane] = prev_lanes[lane] | (prev_pair_q[pair] & {64{lane_select[0][lane][pair]}});
        next_lanes[lane] = next_lanes[lane] | (next_pair_q[pair] & {64{lane_select[1][lane][pair]}});
      end
    end
  end

endmodule
