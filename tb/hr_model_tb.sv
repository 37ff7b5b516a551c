module hr_model_tb;

  import hr_pkg::*;
  import hr_model_pkg::*;

  int failures = 0;

  function automatic void expect_int(string name, int got, int expected);
    if (got != expected) begin
      failures++;
      $display("ERROR %s: got %0d, expected %0d", name, got, expected);
    end
  endfunction

  function automatic void expect_pixel(string name, pixel_t got, pixel_t expected);
    if (got !== expected) begin
      failures++;
      $display("ERROR %s: got y %0d c %0d, expected y %0d c %0d", name, got.y, got.c, expected.y, expected.c);
    end
  endfunction

  function automatic vector_t vector(int vx, int vy);
    vector_t result;
    result.vx = vx[VX_BITS-1:0];
    result.vy = vy[VY_BITS-1:0];
    return result;
  endfunction

  function automatic pixel_t pixel(int y, int c);
    pixel_t result;
    result.y = y[7:0];
    result.c = c[7:0];
    return result;
  endfunction

  // a picture from per-column luma and chroma bytes, the same on every line
  function automatic hr_picture flat_picture(int lines, int luma[COLUMNS], int chroma[COLUMNS]);
    hr_picture picture;
    picture = new();
    for (int line = 0; line < lines; line++) begin
      for (int word = 0; word < WORDS_PER_LINE; word++) begin
        logic [63:0] value;
        for (int k = 0; k < 4; k++) begin
          value[16 * k +: 8] = luma[4 * word + k][7:0];
          value[16 * k + 8 +: 8] = chroma[4 * word + k][7:0];
        end
        picture.words.push_back(value);
      end
    end
    return picture;
  endfunction

  function automatic hr_settings_t settings_with(int phase);
    hr_settings_t settings;
    settings = SETTINGS_RESET;
    settings.phase = phase;
    settings.height = 16;
    return settings;
  endfunction

  initial begin
    int luma_previous[COLUMNS];
    int luma_next[COLUMNS];
    int chroma_previous[COLUMNS];
    int chroma_next[COLUMNS];
    hr_picture previous_frame;
    hr_picture next_frame;
    vector_t candidates[8];
    trace_t trace;
    offsets_t offset;
    pixel_t values[8];
    int weights[8];

    // rounding and clamps
    expect_int("round -512", round_offset(-512), 0);
    expect_int("round -513", round_offset(-513), -1);
    expect_int("round 511", round_offset(511), 0);
    expect_int("round 512", round_offset(512), 1);
    offset = offsets(64, vector(-6, 0));
    expect_int("phase 64 vx -6 dxp", offset.dxp, 0);
    expect_int("phase 64 vx -6 dxn", offset.dxn, -1);
    offset = offsets(128, vector(511, 31));
    expect_int("phase 128 vx 511 dxp", offset.dxp, -32);
    expect_int("phase 128 vx 511 dxn", offset.dxn, 32);
    expect_int("phase 128 vy 31 dyp", offset.dyp, -4);
    expect_int("phase 128 vy 31 dyn", offset.dyn, 4);
    offset = offsets(0, vector(-512, -32));
    expect_int("phase 0 vx -512 dxp", offset.dxp, 0);
    expect_int("phase 0 vx -512 dxn", offset.dxn, -32);
    expect_int("phase 0 vy -32 dyn", offset.dyn, -4);

    // weights
    expect_int("weight saturated background", weight(1275, SETTINGS_RESET, 1'b1), 4);
    expect_int("weight score 100", weight(100, SETTINGS_RESET, 1'b0), 7);
    begin
      hr_settings_t unshifted;
      unshifted = SETTINGS_RESET;
      unshifted.shift = 0;
      expect_int("weight shift 0", weight(3, unshifted, 1'b0), 5);
    end
    expect_int("background 2 left", background(2, 1'b0), 1);
    expect_int("background 2 right", background(2, 1'b1), 0);
    expect_int("background 3 right", background(3, 1'b1), 1);
    expect_int("background 4", background(4, 1'b1), 0);

    // median ties
    expect_pixel("tie, interpolated above", median3(pixel(80, 11), pixel(80, 22), pixel(81, 33)), pixel(80, 22));
    expect_pixel("tie, interpolated below", median3(pixel(80, 11), pixel(80, 22), pixel(79, 33)), pixel(80, 11));
    expect_pixel("tie, all equal", median3(pixel(80, 11), pixel(80, 22), pixel(80, 33)), pixel(80, 22));
    expect_pixel("interpolated in the middle", median3(pixel(10, 1), pixel(90, 2), pixel(50, 3)), pixel(50, 3));

    // weighted median
    // separate statements, because one assignment pattern of function calls evaluated only its first call in the simulator
    begin
      int luma[8];
      luma = '{50, 10, 30, 10, 70, 20, 40, 60};
      for (int k = 0; k < 8; k++) begin
        values[k] = pixel(luma[k], k);
      end
    end
    weights = '{1, 0, 5, 2, 3, 0, 4, 1};
    expect_int("weighted median", weighted_median(values, weights, 8), 6);
    weights = '{0, 0, 0, 0, 0, 0, 0, 0};
    expect_int("weighted median, no weight", weighted_median(values, weights, 8), 1);
    weights = '{1, 0, 5, 2, 3, 0, 4, 1};
    expect_int("weighted median, four candidates", weighted_median(values, weights, 4), 2);

    // edge replacement
    begin
      vector_t line[3];
      vector_t above[3];
      for (int k = 0; k < 3; k++) begin
        line[k] = vector(k + 1, 0);
        above[k] = vector(k + 4, 0);
      end
      candidate_list(line, vector(7, 0), above, vector(8, 0), 0, 1'b0, candidates);
      expect_int("block 0 row 0 left", int'($signed(candidates[2].vx)), 2);
      expect_int("block 0 row 0 right", int'($signed(candidates[3].vx)), 3);
      expect_int("block 0 row 0 above", int'($signed(candidates[4].vx)), 2);
      expect_int("block 0 row 0 previous above", int'($signed(candidates[5].vx)), 2);
      expect_int("block 0 row 0 above right", int'($signed(candidates[7].vx)), 2);
      candidate_list(line, vector(7, 0), above, vector(8, 0), 127, 1'b1, candidates);
      expect_int("block 127 previous", int'($signed(candidates[1].vx)), 7);
      expect_int("block 127 left", int'($signed(candidates[2].vx)), 1);
      expect_int("block 127 right", int'($signed(candidates[3].vx)), 2);
      expect_int("block 127 previous above", int'($signed(candidates[5].vx)), 8);
      expect_int("block 127 above left", int'($signed(candidates[6].vx)), 4);
      expect_int("block 127 above right", int'($signed(candidates[7].vx)), 2);
    end

    // phase 0.5, vector (+2, 0): column 100 reads 99 and 101 and takes Cb from pairs 98 and 100
    for (int x = 0; x < COLUMNS; x++) begin
      luma_previous[x] = 50;
      luma_next[x] = 60;
      chroma_previous[x] = x & 255;
      chroma_next[x] = (x + 128) & 255;
    end
    previous_frame = flat_picture(16, luma_previous, chroma_previous);
    next_frame = flat_picture(16, luma_next, chroma_next);
    for (int k = 0; k < 8; k++) begin
      candidates[k] = vector(8, 0);
    end
    trace = processed_pixel(settings_with(128), 5, 100, candidates, 8, 1'b0, pixel(200, 0), previous_frame, next_frame);
    expect_int("odd offset dxp", trace.offset[0].dxp, -1);
    expect_int("odd offset dxn", trace.offset[0].dxn, 1);
    expect_pixel("odd offset, even column, next wins", trace.value, pixel(60, 228));
    trace = processed_pixel(settings_with(128), 5, 100, candidates, 8, 1'b0, pixel(10, 0), previous_frame, next_frame);
    expect_pixel("odd offset, even column, previous wins", trace.value, pixel(50, 98));
    trace = processed_pixel(settings_with(128), 5, 101, candidates, 8, 1'b0, pixel(10, 0), previous_frame, next_frame);
    expect_pixel("odd offset, odd column", trace.value, pixel(50, 101));
    trace = processed_pixel(settings_with(128), 5, 1023, candidates, 8, 1'b0, pixel(10, 0), previous_frame, next_frame);
    expect_pixel("odd offset, last column", trace.value, pixel(50, 1023 & 255));

    // zero vectors on equal frames give the frame's own pixel
    next_frame = previous_frame;
    for (int k = 0; k < 8; k++) begin
      candidates[k] = vector(0, 0);
    end
    trace = processed_pixel(settings_with(64), 3, 7, candidates, 8, 1'b1, pixel(255, 0), previous_frame, next_frame);
    expect_int("zero vectors sad", trace.sad[3], 0);
    expect_int("zero vectors weight 3", trace.weights[3], 12);
    expect_pixel("zero vectors", trace.value, pixel(50, 7));

    // an edge at column 96 in the previous frame and 104 in the next
    for (int x = 0; x < COLUMNS; x++) begin
      luma_previous[x] = x < 96 ? 20 : 200;
      luma_next[x] = x < 104 ? 20 : 200;
      chroma_previous[x] = 1;
      chroma_next[x] = 2;
    end
    previous_frame = flat_picture(16, luma_previous, chroma_previous);
    next_frame = flat_picture(16, luma_next, chroma_next);
    for (int k = 0; k < 8; k++) begin
      candidates[k] = vector(32, 0);
    end
    candidates[1] = vector(0, 0);
    trace = processed_pixel(settings_with(128), 8, 100, candidates, 8, 1'b0, pixel(120, 3), previous_frame, next_frame);
    expect_int("moving edge sad 1", trace.sad[1], 900);
    expect_int("moving edge weight 1", trace.weights[1], 4);
    expect_int("moving edge winner", trace.winner, 4);
    expect_pixel("moving edge at 100", trace.value, pixel(200, 1));
    trace = processed_pixel(settings_with(128), 8, 99, candidates, 8, 1'b0, pixel(120, 3), previous_frame, next_frame);
    expect_pixel("moving edge at 99", trace.value, pixel(20, 2));
    trace = processed_pixel(settings_with(128), 8, 99, candidates, 4, 1'b0, pixel(120, 3), previous_frame, next_frame);
    expect_pixel("moving edge at 99, four candidates", trace.value, pixel(20, 2));

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d model cases", failures);
    end
    $finish;
  end

endmodule
