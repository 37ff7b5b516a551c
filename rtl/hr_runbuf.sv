module hr_runbuf
  import hr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,

  input  logic                     load_valid,
  input  logic [2:0]               load_index,
  input  logic                     load_half,
  input  logic [11:0][3:0]         load_prev_positions,
  input  logic [11:0][3:0]         load_next_positions,
  input  logic [3:0][63:0]         prev_lanes,
  input  logic [3:0][63:0]         next_lanes,

  input  logic                     pixel_valid,
  input  logic                     pixel_process,
  input  logic                     pixel_sof,
  input  logic                     pixel_eol,
  input  logic                     pixel_side,
  input  pixel_t                   pixel_ip,
  input  logic [2:0]               early_column,
  input  logic                     early_half,

  output logic                     aligned_valid,
  output logic                     aligned_process,
  output logic                     aligned_sof,
  output logic                     aligned_eol,
  output logic                     aligned_side,
  output pixel_t                   aligned_ip,
  output pixel_t [N_CAND-1:0][4:0] aligned_prev,
  output pixel_t [N_CAND-1:0][4:0] aligned_next
);

  localparam int HALVES = 2;
  localparam int RUN_PIXELS = 16;
  localparam int TAPS = 5;

  typedef struct packed {
    logic [11:0][3:0] next_positions;
    logic [11:0][3:0] prev_positions;
    logic [3:0][63:0] next_words;
    logic [3:0][63:0] prev_words;
  } run_t;

  typedef pixel_t [TAPS-1:0] taps_t;

  // run buffers, one clock gate per candidate and half
  run_t incoming;
  run_t runs [HALVES][N_CAND];

  assign incoming = '{
    next_positions: load_next_positions,
    prev_positions: load_prev_positions,
    next_words: next_lanes,
    prev_words: prev_lanes
  };

  for (genvar half = 0; half < HALVES; half++) begin : g_half
    for (genvar index = 0; index < N_CAND; index++) begin : g_run
      logic load;
      logic gated_clk;
      run_t run;

      assign load = load_valid & (load_index == 3'(index)) & (load_half == 1'(half));

      cg_cell u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        run <= incoming;
      end

      assign runs[half][index] = run;
    end
  end

  // five taps from run pixels column .. column + 4
  function automatic taps_t run_taps(logic [3:0][63:0] words, logic [11:0][3:0] positions, logic [2:0] column);
    pixel_t [RUN_PIXELS-1:0] samples;
    taps_t taps;

    // luma, and the chroma of the output column's type from the pixel's own pair
    for (int pixel = 0; pixel < RUN_PIXELS; pixel++) begin
      samples[pixel].y = words[pixel / 4][16 * (pixel % 4) +: 8];
      if (column[0]) begin
        samples[pixel].c = words[pixel / 4][32 * ((pixel % 4) / 2) + 24 +: 8];
      end else begin
        samples[pixel].c = words[pixel / 4][32 * ((pixel % 4) / 2) + 8 +: 8];
      end
    end

    for (int tap = 0; tap < TAPS; tap++) begin
      taps[tap] = samples[positions[4'(column) + 4'(tap)]];
    end
    return taps;
  endfunction

  // alignment register
  taps_t [N_CAND-1:0] prev_taps;
  taps_t [N_CAND-1:0] next_taps;

  // The half and column select every aligned bit, so each candidate and frame
  // takes its own copy of them from the stage before, placed next to its own
  // taps, instead of one register that fans out across the match unit.
  for (genvar index = 0; index < N_CAND; index++) begin : g_align
    logic       prev_half;
    logic       next_half;
    logic [2:0] prev_column;
    logic [2:0] next_column;
    run_t       prev_run;
    run_t       next_run;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        prev_half <= 1'b0;
        next_half <= 1'b0;
        prev_column <= '0;
        next_column <= '0;
      end else begin
        prev_half <= early_half;
        next_half <= early_half;
        prev_column <= early_column;
        next_column <= early_column;
      end
    end

    assign prev_run = prev_half ? runs[1][index] : runs[0][index];
    assign next_run = next_half ? runs[1][index] : runs[0][index];
    assign prev_taps[index] = run_taps(prev_run.prev_words, prev_run.prev_positions, prev_column);
    assign next_taps[index] = run_taps(next_run.next_words, next_run.next_positions, next_column);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned_valid <= 1'b0;
      aligned_process <= 1'b0;
      aligned_sof <= 1'b0;
      aligned_eol <= 1'b0;
      aligned_side <= 1'b0;
    end else begin
      aligned_valid <= pixel_valid;
      aligned_process <= pixel_process;
      aligned_sof <= pixel_sof;
      aligned_eol <= pixel_eol;
      aligned_side <= pixel_side;
    end
  end

  always_ff @(posedge clk) begin
    aligned_ip <= pixel_ip;
    aligned_prev <= prev_taps;
    aligned_next <= next_taps;
  end

endmodule
