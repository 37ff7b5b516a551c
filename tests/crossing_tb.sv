module crossing_tb;
  import hr_pkg::*;

  localparam logic [11:0] ADDRESS_PHASE = 12'h008;
  localparam logic [11:0] ADDRESS_COMMIT = 12'h018;
  localparam logic [11:0] ADDRESS_STATUS = 12'h01C;

  // clocks with an odd phase between them, so that their edges meet at many offsets
  logic clk_pix = 1'b0;
  logic clk_fab = 1'b0;

  always #3.225 clk_pix = ~clk_pix;

  real fab_period_ns = 10.0;

  initial begin
    void'($value$plusargs("fab_period_ns=%f", fab_period_ns));
    #1.7;
    forever #(fab_period_ns / 2.0) clk_fab = ~clk_fab;
  end

  logic rst_pix_n = 1'b1;
  logic rst_fab_n = 1'b1;
  logic rst_pix_sync_n;

  logic        ahb_sel = 1'b0;
  logic [11:0] ahb_addr = '0;
  logic [1:0]  ahb_trans = '0;
  logic        ahb_write = 1'b0;
  logic [31:0] ahb_wdata = '0;
  logic [31:0] ahb_rdata;
  logic        ahb_readyout;
  logic        ahb_resp;

  config_t   staging;
  config_t   pixel_config;
  logic      commit;
  logic      busy;
  logic      pix_in_reset;
  logic      cancelled;
  counters_t counters_fab;
  logic      pixel_sof = 1'b0;
  int        sof_percent = 100;

  rst_sync u_pix_reset (
    .clk        (clk_pix),
    .rst_n      (rst_pix_n),
    .bypass     (1'b0),
    .rst_sync_n (rst_pix_sync_n)
  );

  hr_regs u_regs (
    .clk          (clk_fab),
    .rst_n        (rst_fab_n),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (3'd2),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (1'b1),
    .ahb_rdata    (ahb_rdata),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .staging      (staging),
    .commit       (commit),
    .busy         (busy),
    .pix_in_reset (pix_in_reset),
    .cancelled    (cancelled),
    .counters     (counters_fab)
  );

  hr_cfg_sync u_cfg_sync (
    .clk_fab      (clk_fab),
    .rst_fab_n    (rst_fab_n),
    .clk_pix      (clk_pix),
    .rst_pix_n    (rst_pix_sync_n),
    .staging      (staging),
    .commit       (commit),
    .busy         (busy),
    .pix_in_reset (pix_in_reset),
    .cancelled    (cancelled),
    .counters_fab (counters_fab),
    .pixel_sof    (pixel_sof),
    .pixel_config (pixel_config),
    .counters_pix ('0)
  );

  always @(negedge clk_pix) begin
    pixel_sof <= $urandom_range(99) < sof_percent;
  end

  int takes = 0;

  always @(posedge clk_pix) begin
    if (rst_pix_sync_n && u_cfg_sync.take) begin
      takes++;
    end
  end

  task automatic write(logic [11:0] address, logic [31:0] data, output bit error);
    @(negedge clk_fab);
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_write = 1'b1;
    ahb_addr = address;
    @(negedge clk_fab);
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_wdata = data;
    error = !ahb_readyout;
    if (error) begin
      @(negedge clk_fab);
    end
  endtask

  task automatic pixel_reset_pulse(real width);
    rst_pix_n = 1'b0;
    #(width);
    rst_pix_n = 1'b1;
  endtask

  function automatic real random_ns(int low_ps, int high_ps);
    return $urandom_range(high_ps, low_ps) / 1000.0;
  endfunction

  int trials = 40000;
  int failures = 0;
  int accepted = 0;
  int cancelled_count = 0;
  int in_effect_count = 0;

  initial begin
    bit error;

    void'($value$plusargs("trials=%d", trials));
    rst_fab_n = 1'b0;
    rst_pix_n = 1'b0;
    #50;
    rst_fab_n = 1'b1;
    rst_pix_n = 1'b1;
    #200;

    for (int trial = 0; trial < trials; trial++) begin
      automatic logic [7:0] phase = 8'(1 + trial % 120);
      automatic bit commit_accepted;
      automatic bit was_cancelled;
      automatic bit in_effect;
      automatic int takes_before;
      automatic real first_width = random_ns(6450, 40000);
      automatic real second_width = random_ns(6450, 40000);

      sof_percent = trial % 3 == 0 ? 100 : (trial % 3 == 1 ? 50 : 15);
      write(ADDRESS_STATUS, 32'h6, error);
      write(ADDRESS_PHASE, {24'd0, phase}, error);
      #(random_ns(0, 20000));
      takes_before = takes;

      // Odd trials write COMMIT as soon as PIX_IN_RESET falls after the first reset, as software does after a
      // reset, and the second reset follows at a random delay.
      if (trial % 2 == 1) begin
        fork
          begin
            pixel_reset_pulse(first_width);
            @(negedge pix_in_reset);
            #(random_ns(0, 120000));
            pixel_reset_pulse(second_width);
          end
          begin
            #1;
            @(negedge pix_in_reset);
            write(ADDRESS_COMMIT, 32'h0, error);
            commit_accepted = !error;
          end
        join
      end else begin
        fork
          begin
            pixel_reset_pulse(first_width);
            #(random_ns(0, 90000));
            pixel_reset_pulse(second_width);
          end
          begin
            #(random_ns(0, 160000));
            write(ADDRESS_COMMIT, 32'h0, error);
            commit_accepted = !error;
          end
        join
      end
      #1500;

      // outcome
      was_cancelled = u_regs.cancelled_flag;
      in_effect = pixel_config.phase == phase;
      if (busy) begin
        failures++;
        $error("trial %0d: BUSY still 1", trial);
      end
      if (commit_accepted) begin
        accepted++;
        cancelled_count += was_cancelled;
        in_effect_count += in_effect;
        if (was_cancelled && in_effect) begin
          failures++;
          $error("trial %0d: CANCELLED, but the pixel domain took the COMMIT after the reset", trial);
        end
        if (!was_cancelled && takes == takes_before) begin
          failures++;
          $error("trial %0d: COMMIT neither taken nor cancelled", trial);
        end
      end else if (was_cancelled) begin
        failures++;
        $error("trial %0d: CANCELLED without an accepted COMMIT", trial);
      end
    end

    $display("FIGURE commits_accepted %0d", accepted);
    $display("FIGURE commits_cancelled %0d", cancelled_count);
    $display("FIGURE commits_in_effect %0d", in_effect_count);
    if (failures == 0) begin
      $display("CROSSING PASS");
    end else begin
      $display("CROSSING FAIL: %0d trials", failures);
    end
    $finish;
  end

endmodule
