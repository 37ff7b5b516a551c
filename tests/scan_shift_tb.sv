module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int LONGEST = 2000;
  localparam int CHECKED = 256;
  localparam int SEARCHED = 64;
  localparam int CYCLES = LONGEST + CHECKED + SEARCHED;

  // one tester clock on both clock ports
  logic scan_clock = 1'b0;

  always #20 scan_clock = ~scan_clock;

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  bulbul_hr dut (
    .clk_pix       (scan_clock),
    .rst_pix_n     (1'b1),
    .mv_valid      (1'b0),
    .mv_data       (40'd0),
    .ip_valid      (1'b0),
    .ip_data       (16'd0),
    .rf_prev_valid (1'b0),
    .rf_prev_sof   (1'b0),
    .rf_prev_data  (64'd0),
    .rf_prev_ready (),
    .rf_next_valid (1'b0),
    .rf_next_sof   (1'b0),
    .rf_next_data  (64'd0),
    .rf_next_ready (),
    .px_valid      (),
    .px_sof        (),
    .px_eol        (),
    .px_data       (),
    .clk_fab       (scan_clock),
    .rst_fab_n     (1'b1),
    .ahb_sel       (1'b0),
    .ahb_addr      (12'd0),
    .ahb_trans     (2'd0),
    .ahb_write     (1'b0),
    .ahb_size      (3'd0),
    .ahb_wdata     (32'd0),
    .ahb_ready     (1'b1),
    .ahb_rdata     (),
    .ahb_readyout  (),
    .ahb_resp      (),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // chain lengths and inversions traced from the placed database
  int length [CHAINS];
  bit inverted [CHAINS];

  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];

  // Each chain gets its own pseudo-random stream, so that a chain that is one flop short or long, or that
  // reaches another chain's output, differs from the expected stream within a few bits.
  logic [15:0] lfsr [CHAINS];

  function automatic logic [15:0] lfsr_step(logic [15:0] value);
    return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
  endfunction

  function automatic bit stream_matches(int chain, int delay, int first, int count);
    for (int t = first; t < first + count; t++) begin
      if (seen[t][chain] !== (sent[t - delay][chain] ^ inverted[chain])) return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    string chains_file;
    int file;
    int chain;
    int chain_length;
    int chain_inverted;
    int read;
    int loaded;
    int longest;
    int failed;

    if (!$value$plusargs("chains=%s", chains_file)) begin
      $fatal(1, "scan shift: no +chains=FILE given");
    end
    file = $fopen(chains_file, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: cannot read %s", chains_file);
    end
    loaded = 0;
    longest = 0;
    while (!$feof(file)) begin
      read = $fscanf(file, "%d %d %d\n", chain, chain_length, chain_inverted);
      if (read != 3) break;
      if (chain < 0 || chain >= CHAINS || chain_length < 1 || chain_length > LONGEST) begin
        $fatal(1, "scan shift: bad line for chain %0d in %s", chain, chains_file);
      end
      length[chain] = chain_length;
      inverted[chain] = chain_inverted != 0;
      if (chain_length > longest) longest = chain_length;
      loaded++;
    end
    $fclose(file);
    if (loaded != CHAINS) begin
      $fatal(1, "scan shift: %0d chains in %s, expected %0d", loaded, chains_file, CHAINS);
    end

    for (int i = 0; i < CHAINS; i++) begin
      lfsr[i] = 16'h1d0b + 16'(i * 977);
    end

    // shift
    // Inputs change and outputs are sampled on the falling edge, half a period away from the capturing edge.
    for (int t = 0; t < longest + CHECKED + SEARCHED; t++) begin
      @(negedge scan_clock);
      seen[t] = scan_out;
      for (int i = 0; i < CHAINS; i++) begin
        lfsr[i] = lfsr_step(lfsr[i]);
        sent[t][i] = lfsr[i][0];
      end
      scan_in = sent[t];
    end

    // compare
    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (stream_matches(i, length[i], length[i], CHECKED)) begin
        $display("scan shift: chain %2d passes, stream seen after %0d cycles", i, length[i]);
      end else begin
        int found;
        found = -1;
        for (int delay = 1; delay <= longest + SEARCHED; delay++) begin
          if (found < 0 && stream_matches(i, delay, delay, CHECKED)) found = delay;
        end
        if (found < 0) begin
          $display("scan shift: chain %2d FAILS, expected after %0d cycles, stream never seen", i, length[i]);
        end else begin
          $display("scan shift: chain %2d FAILS, expected after %0d cycles, seen after %0d", i, length[i], found);
        end
        failed++;
      end
    end

    if (failed > 0) begin
      $fatal(1, "scan shift: %0d of %0d chains fail", failed, CHAINS);
    end
    $display("scan shift: all %0d chains pass", CHAINS);
    $finish;
  end

endmodule
