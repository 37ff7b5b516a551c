package hr_model_pkg;

  import hr_pkg::*;

  typedef struct {
    bit enable;
    int phase;
    int height;
    int base;
    int shift;
    int bonus;
    int cscale;
  } hr_settings_t;

  localparam hr_settings_t SETTINGS_RESET = '{
    enable: 1'b1,
    phase: 128,
    height: 1080,
    base: 8,
    shift: 6,
    bonus: 4,
    cscale: 0
  };

  typedef struct {
    int dxp;
    int dyp;
    int dxn;
    int dyn;
  } offsets_t;

  // one frame as the refill stream delivered it, word by word
  class hr_picture;
    logic [63:0] words[$];

    function automatic bit has_word(int index);
      return index >= 0 && index < words.size();
    endfunction

    // luma of the pixel, chroma of the output column's type from the pixel's own Cb/Cr pair
    function automatic pixel_t sample(int line, int column, bit odd_output, output bit present);
      int index;
      int chroma_column;
      logic [63:0] word;
      pixel_t value;
      index = line * WORDS_PER_LINE + column / 4;
      present = has_word(index);
      if (!present) begin
        return '0;
      end
      word = words[index];
      chroma_column = odd_output ? (column | 1) : (column & ~1);
      value.y = word[16 * (column % 4) +: 8];
      value.c = word[16 * (chroma_column % 4) + 8 +: 8];
      return value;
    endfunction
  endclass

  function automatic int clamp(int value, int low, int high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  function automatic int absolute(int value);
    return value < 0 ? -value : value;
  endfunction

  // floor((x + 512) / 1024), with x in 1/1024 pixel
  function automatic int round_offset(int product);
    return (product + 512) >>> 10;
  endfunction

  function automatic offsets_t offsets(int phase, vector_t vector);
    offsets_t result;
    int vx;
    int vy;
    vx = int'($signed(vector.vx));
    vy = int'($signed(vector.vy));
    result.dxp = clamp(round_offset(-phase * vx), -MAX_DX, MAX_DX);
    result.dyp = clamp(round_offset(-phase * vy), -MAX_DY, MAX_DY);
    result.dxn = clamp(round_offset((256 - phase) * vx), -MAX_DX, MAX_DX);
    result.dyn = clamp(round_offset((256 - phase) * vy), -MAX_DY, MAX_DY);
    return result;
  endfunction

  // candidate order: block, previous field, left, right, then the same four in the row above
  // index 0, 1 and 2 of the neighbour arrays are blocks b - 1, b and b + 1
  function automatic void candidate_list(
    input vector_t current_line[3],
    input vector_t previous_line,
    input vector_t current_above[3],
    input vector_t previous_above,
    input int block,
    input bit has_above,
    output vector_t candidates[8]
  );
    vector_t own;
    bit has_left;
    bit has_right;
    own = current_line[1];
    has_left = block > 0;
    has_right = block < BLOCKS - 1;
    candidates[0] = own;
    candidates[1] = previous_line;
    candidates[2] = has_left ? current_line[0] : own;
    candidates[3] = has_right ? current_line[2] : own;
    candidates[4] = has_above ? current_above[1] : own;
    candidates[5] = has_above ? previous_above : own;
    candidates[6] = has_above && has_left ? current_above[0] : own;
    candidates[7] = has_above && has_right ? current_above[2] : own;
  endfunction

  function automatic bit background(int k, bit side);
    return k == 1 || k == 5 || (k == 2 && !side) || (k == 3 && side);
  endfunction

  function automatic int weight(int score, hr_settings_t settings, bit is_background);
    int level;
    int result;
    level = score >> settings.shift;
    if (level > 15) begin
      level = 15;
    end
    result = settings.base - level;
    if (result < 0) begin
      result = 0;
    end
    return result + (is_background ? settings.bonus : 0);
  endfunction

  // middle by luma, ties in the order first, second, third
  function automatic pixel_t median3(pixel_t first, pixel_t second, pixel_t third);
    pixel_t values[3];
    values[0] = first;
    values[1] = second;
    values[2] = third;
    for (int a = 0; a < 3; a++) begin
      int rank;
      rank = 0;
      for (int b = 0; b < 3; b++) begin
        if (values[b].y < values[a].y || (values[b].y == values[a].y && b < a)) begin
          rank++;
        end
      end
      if (rank == 1) begin
        return values[a];
      end
    end
    return 'x;
  endfunction

  // first candidate in luma order, ties by k, whose running weight reaches half the total
  function automatic int weighted_median(pixel_t values[8], int weights[8], int count);
    int order[8];
    int total;
    int running;
    for (int k = 0; k < count; k++) begin
      int position;
      position = 0;
      for (int other = 0; other < count; other++) begin
        if (values[other].y < values[k].y || (values[other].y == values[k].y && other < k)) begin
          position++;
        end
      end
      order[position] = k;
    end
    total = 0;
    for (int k = 0; k < count; k++) begin
      total += weights[k];
    end
    running = 0;
    for (int position = 0; position < count; position++) begin
      running += weights[order[position]];
      if (2 * running >= total) begin
        return order[position];
      end
    end
    return order[0];
  endfunction

  // everything that the model works out for one pixel, kept for failure reports
  typedef struct {
    pixel_t value;
    int winner;
    offsets_t offset[8];
    int sad[8];
    int csad[8];
    int weights[8];
    pixel_t medians[8];
    bit complete;
  } trace_t;

  function automatic trace_t processed_pixel(
    hr_settings_t settings,
    int line,
    int column,
    vector_t candidates[8],
    int count,
    bit side,
    pixel_t interpolated,
    hr_picture previous_frame,
    hr_picture next_frame
  );
    trace_t trace;
    bit odd;
    odd = column[0];
    trace.complete = 1'b1;
    for (int k = 0; k < count; k++) begin
      offsets_t offset;
      int previous_row;
      int next_row;
      int score;
      pixel_t previous_run[5];
      pixel_t next_run[5];
      offset = offsets(settings.phase, candidates[k]);
      trace.offset[k] = offset;
      previous_row = clamp(line + offset.dyp, 0, settings.height - 1);
      next_row = clamp(line + offset.dyn, 0, settings.height - 1);
      trace.sad[k] = 0;
      trace.csad[k] = 0;
      for (int j = -2; j <= 2; j++) begin
        bit previous_present;
        bit next_present;
        previous_run[j + 2] = previous_frame.sample(previous_row, clamp(column + j + offset.dxp, 0, COLUMNS - 1), odd, previous_present);
        next_run[j + 2] = next_frame.sample(next_row, clamp(column + j + offset.dxn, 0, COLUMNS - 1), odd, next_present);
        if (!previous_present || !next_present) begin
          trace.complete = 1'b0;
        end
        trace.sad[k] += absolute(int'(previous_run[j + 2].y) - int'(next_run[j + 2].y));
        trace.csad[k] += absolute(int'(previous_run[j + 2].c) - int'(next_run[j + 2].c));
      end
      score = trace.sad[k] + ((settings.cscale * trace.csad[k]) >> 4);
      trace.weights[k] = weight(score, settings, background(k, side));
      trace.medians[k] = median3(previous_run[2], next_run[2], interpolated);
    end
    trace.winner = weighted_median(trace.medians, trace.weights, count);
    trace.value = trace.medians[trace.winner];
    return trace;
  endfunction

endpackage
