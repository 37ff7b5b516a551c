module hr_match
  import hr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     valid,
  input  logic                     process,
  input  logic                     sof,
  input  logic                     eol,
  input  logic                     side,
  input  pixel_t                   ip,
  input  pixel_t [N_CAND-1:0][4:0] prev,
  input  pixel_t [N_CAND-1:0][4:0] next,
  input  config_t                  frame_config,

  output logic                     match_valid,
  output logic                     match_process,
  output logic                     match_sof,
  output logic                     match_eol,
  output pixel_t                   match_ip,
  output pixel_t [N_CAND-1:0]      prev_center,
  output pixel_t [N_CAND-1:0]      next_center,
  output logic [N_CAND-1:0][4:0]   weight
);

  localparam int SAD_BITS = 11;

  // pixel control, one bit per stage
  logic [3:0] valid_stage;
  logic [3:0] process_stage;
  logic [3:0] sof_stage;
  logic [3:0] eol_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
      process_stage <= '0;
      sof_stage <= '0;
      eol_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[2:0], valid};
      process_stage <= {process_stage[2:0], valid & process};
      sof_stage <= {sof_stage[2:0], valid & sof};
      eol_stage <= {eol_stage[2:0], valid & eol};
    end
  end

  assign match_valid = valid_stage[3];
  assign match_process = process_stage[3];
  assign match_sof = sof_stage[3];
  assign match_eol = eol_stage[3];

  // pixel data carried to the median
  pixel_t [3:0]             ip_stage;
  pixel_t [3:0][N_CAND-1:0] prev_center_stage;
  pixel_t [3:0][N_CAND-1:0] next_center_stage;
  logic [2:0]               side_stage;

  always_ff @(posedge clk) begin
    ip_stage <= {ip_stage[2:0], ip};
    side_stage <= {side_stage[1:0], side};
    for (int k = 0; k < N_CAND; k++) begin
      prev_center_stage[0][k] <= prev[k][2];
      next_center_stage[0][k] <= next[k][2];
    end
    for (int s = 1; s < 4; s++) begin
      prev_center_stage[s] <= prev_center_stage[s-1];
      next_center_stage[s] <= next_center_stage[s-1];
    end
  end

  assign match_ip = ip_stage[3];
  assign prev_center = prev_center_stage[3];
  assign next_center = next_center_stage[3];

  // luma differences
  // a negative difference is stored inverted with its sign, and the missing 1 is added back
  // with the count of negative terms in the sum, which keeps a second carry chain out of this stage.
  logic [N_CAND-1:0][4:0][8:0] luma_difference_next;
  logic [N_CAND-1:0][4:0][7:0] luma_difference;
  logic [N_CAND-1:0][4:0]      luma_negative;

  always_comb begin
    for (int k = 0; k < N_CAND; k++) begin
      for (int i = 0; i < 5; i++) begin
        luma_difference_next[k][i] = {1'b0, prev[k][i].y} - {1'b0, next[k][i].y};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < N_CAND; k++) begin
      for (int i = 0; i < 5; i++) begin
        luma_difference[k][i] <= luma_difference_next[k][i][7:0] ^ {8{luma_difference_next[k][i][8]}};
        luma_negative[k][i] <= luma_difference_next[k][i][8];
      end
    end
  end

  // five-term sum
  logic [N_CAND-1:0][2:0]          negative_count;
  logic [N_CAND-1:0][SAD_BITS-1:0] sad_sum;
  logic [N_CAND-1:0][SAD_BITS-1:0] sad;

  always_comb begin
    for (int k = 0; k < N_CAND; k++) begin
      negative_count[k] = '0;
      sad_sum[k] = '0;
      for (int i = 0; i < 5; i++) begin
        negative_count[k] = negative_count[k] + 3'(luma_negative[k][i]);
        sad_sum[k] = sad_sum[k] + SAD_BITS'(luma_difference[k][i]);
      end
      sad_sum[k] = sad_sum[k] + SAD_BITS'(negative_count[k]);
    end
  end

  always_ff @(posedge clk) begin
    sad <= sad_sum;
  end

  // score
  // the score equals the sum in the base, and this stage leaves room for the chroma term
  // of the final revision.
  logic [N_CAND-1:0][SAD_BITS-1:0] score;

  always_ff @(posedge clk) begin
    score <= sad;
  end

  // frame settings
  // these load as the sof pixel enters the score stage, a cycle ahead of the weight stage, and
  // SHIFT is held decoded, so neither a settings mux nor the decoder lies on the weight path.
  logic [3:0]  base;
  logic [15:0] shift_select;
  logic [3:0]  bonus;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base <= CONFIG_RESET.base;
      shift_select <= 16'd1 << CONFIG_RESET.shift;
      bonus <= CONFIG_RESET.bonus;
    end else if (sof_stage[1]) begin
      base <= frame_config.base;
      shift_select <= 16'd1 << frame_config.shift;
      bonus <= frame_config.bonus;
    end
  end

  // weight
  logic [N_CAND-1:0][3:0] window;
  logic [N_CAND-1:0]      saturated;
  logic [N_CAND-1:0][3:0] penalty;
  logic [N_CAND-1:0][3:0] margin;
  logic [N_CAND-1:0]      background;
  logic [N_CAND-1:0][4:0] weight_next;

  always_comb begin
    for (int k = 0; k < N_CAND; k++) begin
      window[k] = '0;
      saturated[k] = 1'b0;
      for (int s = 0; s < 16; s++) begin
        window[k] = window[k] | ({4{shift_select[s]}} & 4'(score[k] >> s));
        saturated[k] = saturated[k] | (shift_select[s] & ((score[k] >> (s + 4)) != '0));
      end
      penalty[k] = saturated[k] ? 4'd15 : window[k];
      margin[k] = (base > penalty[k]) ? base - penalty[k] : 4'd0;

      if (k == 1 || k == 5) begin
        background[k] = 1'b1;
      end else if (k == 2) begin
        background[k] = !side_stage[2];
      end else if (k == 3) begin
        background[k] = side_stage[2];
      end else begin
        background[k] = 1'b0;
      end

      weight_next[k] = {1'b0, margin[k]} + (background[k] ? {1'b0, bonus} : 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    weight <= weight_next;
  end

endmodule
