module hr_median
  import hr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  pixel_t                 ip,
  input  pixel_t [N_CAND-1:0]    prev_center,
  input  pixel_t [N_CAND-1:0]    next_center,
  input  logic [N_CAND-1:0][4:0] weight,

  output pixel_t                 chosen
);

  // weight sums fit 8 bits for up to eight candidates of at most 30
  localparam int SUM_BITS = 8;
  localparam int PAIRS = N_CAND * (N_CAND - 1) / 2;

  function automatic int pair_index(int low, int high);
    return low * N_CAND - low * (low + 1) / 2 + high - low - 1;
  endfunction

  // three-input median
  pixel_t [N_CAND-1:0] middle_next;
  logic [N_CAND-1:0]   prev_before_next;
  logic [N_CAND-1:0]   prev_before_ip;
  logic [N_CAND-1:0]   next_before_ip;
  logic [SUM_BITS-1:0] total_next;

  always_comb begin
    total_next = '0;
    for (int k = 0; k < N_CAND; k++) begin
      prev_before_next[k] = prev_center[k].y <= next_center[k].y;
      prev_before_ip[k] = prev_center[k].y <= ip.y;
      next_before_ip[k] = next_center[k].y <= ip.y;

      if (prev_before_next[k] ^ prev_before_ip[k]) begin
        middle_next[k] = prev_center[k];
      end else if (prev_before_next[k] == next_before_ip[k]) begin
        middle_next[k] = next_center[k];
      end else begin
        middle_next[k] = ip;
      end

      total_next = total_next + SUM_BITS'(weight[k]);
    end
  end

  pixel_t [N_CAND-1:0]    middle;
  logic [N_CAND-1:0][4:0] weight_median;
  logic [SUM_BITS-1:0]    total_median;

  always_ff @(posedge clk) begin
    middle <= middle_next;
    weight_median <= weight;
    total_median <= total_next;
  end

  // pairwise order, ties to the lower index
  logic [PAIRS-1:0] low_first_next;

  always_comb begin
    for (int low = 0; low < N_CAND; low++) begin
      for (int high = low + 1; high < N_CAND; high++) begin
        low_first_next[pair_index(low, high)] = middle[low].y <= middle[high].y;
      end
    end
  end

  logic [PAIRS-1:0]       low_first;
  pixel_t [N_CAND-1:0]    middle_order;
  logic [N_CAND-1:0][4:0] weight_order;
  logic [SUM_BITS-1:0]    total_order;

  always_ff @(posedge clk) begin
    low_first <= low_first_next;
    middle_order <= middle;
    weight_order <= weight_median;
    total_order <= total_median;
  end

  // weight ahead of each candidate
  logic [N_CAND-1:0][N_CAND-1:0] ahead;
  logic [N_CAND-1:0][SUM_BITS-1:0] ahead_sum_next;
  logic [N_CAND-1:0]             leading_next;

  always_comb begin
    for (int k = 0; k < N_CAND; k++) begin
      for (int j = 0; j < N_CAND; j++) begin
        if (j < k) begin
          ahead[k][j] = low_first[pair_index(j, k)];
        end else if (j > k) begin
          ahead[k][j] = !low_first[pair_index(k, j)];
        end else begin
          ahead[k][j] = 1'b0;
        end
      end
    end

    for (int k = 0; k < N_CAND; k++) begin
      ahead_sum_next[k] = '0;
      for (int j = 0; j < N_CAND; j++) begin
        ahead_sum_next[k] = ahead_sum_next[k] + (ahead[k][j] ? SUM_BITS'(weight_order[j]) : '0);
      end
      leading_next[k] = ~|ahead[k];
    end
  end

  logic [N_CAND-1:0][SUM_BITS-1:0] ahead_sum;
  logic [N_CAND-1:0]               leading;
  pixel_t [N_CAND-1:0]             middle_sum;
  logic [N_CAND-1:0][4:0]          weight_sum;
  logic [SUM_BITS-1:0]             total_sum;

  always_ff @(posedge clk) begin
    ahead_sum <= ahead_sum_next;
    leading <= leading_next;
    middle_sum <= middle_order;
    weight_sum <= weight_order;
    total_sum <= total_order;
  end

  // first running sum to reach half the total
  // with every weight 0 no candidate has twice its ahead sum below the total, so the
  // leading candidate is taken instead.
  logic [N_CAND-1:0][SUM_BITS:0] running_twice;
  logic [N_CAND-1:0]             select_next;

  always_comb begin
    for (int k = 0; k < N_CAND; k++) begin
      running_twice[k] = {ahead_sum[k] + SUM_BITS'(weight_sum[k]), 1'b0};
      select_next[k] = (running_twice[k] >= {1'b0, total_sum}) && (leading[k] || {ahead_sum[k], 1'b0} < {1'b0, total_sum});
    end
  end

  logic [N_CAND-1:0]   select;
  pixel_t [N_CAND-1:0] middle_select;

  always_ff @(posedge clk) begin
    select <= select_next;
    middle_select <= middle_sum;
  end

  // one-hot pick
  pixel_t chosen_next;

  always_comb begin
    chosen_next = '0;
    for (int k = 0; k < N_CAND; k++) begin
      chosen_next = chosen_next | (select[k] ? middle_select[k] : '0);
    end
  end

  always_ff @(posedge clk) begin
    chosen <= chosen_next;
  end

endmodule
