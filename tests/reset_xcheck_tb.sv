module reset_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 200;
  localparam int TRAFFIC_CYCLES = 3000;
  localparam int AFTER_RESET_CYCLES = 500;
  localparam int LINE_BEATS = 1024;
  localparam int REPORTED = 10;

  // clocks, asynchronous to each other
  logic clk_pix = 1'b0;
  logic clk_fab = 1'b0;

  initial forever #3.225 clk_pix = ~clk_pix;

  initial begin
    #1.3;
    forever #5.0 clk_fab = ~clk_fab;
  end

  // every input starts unknown
  logic        rst_pix_n = 'x;
  logic        rst_fab_n = 'x;
  logic        mv_valid = 'x;
  logic [39:0] mv_data = 'x;
  logic        ip_valid = 'x;
  logic [15:0] ip_data = 'x;
  logic        rf_prev_valid;
  logic        rf_prev_sof;
  logic [63:0] rf_prev_data;
  logic        rf_prev_ready;
  logic        rf_next_valid;
  logic        rf_next_sof;
  logic [63:0] rf_next_data;
  logic        rf_next_ready;
  logic        px_valid;
  logic        px_sof;
  logic        px_eol;
  logic [15:0] px_data;
  logic        ahb_sel = 'x;
  logic [11:0] ahb_addr = 'x;
  logic [1:0]  ahb_trans = 'x;
  logic        ahb_write = 'x;
  logic [2:0]  ahb_size = 'x;
  logic [31:0] ahb_wdata = 'x;
  logic        ahb_ready;
  logic [31:0] ahb_rdata;
  logic        ahb_readyout;
  logic        ahb_resp;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in = 'x;
  logic [15:0] scan_out;

  // the only slave on the bus
  assign ahb_ready = ahb_readyout;

  bulbul_hr dut (.*);

  // refill streams, index 0 for the previous frame and 1 for the next
  logic        refill_valid [2] = '{'x, 'x};
  logic        refill_sof [2] = '{'x, 'x};
  logic [63:0] refill_data [2] = '{'x, 'x};
  logic        refill_ready [2];
  int          refill_word [2] = '{0, 0};

  assign rf_prev_valid = refill_valid[0];
  assign rf_prev_sof = refill_sof[0];
  assign rf_prev_data = refill_data[0];
  assign rf_next_valid = refill_valid[1];
  assign rf_next_sof = refill_sof[1];
  assign rf_next_data = refill_data[1];
  assign refill_ready[0] = rf_prev_ready;
  assign refill_ready[1] = rf_next_ready;

  bit pixel_traffic = 1'b0;
  bit bus_traffic = 1'b0;
  bit inputs_defined = 1'b0;
  int beat = 0;
  int beat_count = 0;

  // pixel stream
  // Data inputs stay unknown whenever their valid is low, so that no control output may depend on them.
  always @(posedge clk_pix) begin
    if (pixel_traffic && $urandom_range(3) != 0) begin
      mv_valid <= 1'b1;
      ip_valid <= 1'b1;
      mv_data[31:0] <= $urandom;
      mv_data[32] <= beat == 0;
      mv_data[33] <= beat % LINE_BEATS == LINE_BEATS - 1;
      mv_data[35:34] <= 2'($urandom);
      mv_data[39:36] <= 4'd0;
      ip_data <= 16'($urandom);
      beat++;
      beat_count++;
    end else if (inputs_defined) begin
      mv_valid <= 1'b0;
      ip_valid <= 1'b0;
      mv_data <= 'x;
      ip_data <= 'x;
    end
  end

  // refill streams, each word held until it is taken
  always @(posedge clk_pix) begin
    for (int stream = 0; stream < 2; stream++) begin
      if (refill_valid[stream] === 1'b1 && refill_ready[stream] !== 1'b1) continue;
      if (pixel_traffic && $urandom_range(1) != 0) begin
        refill_valid[stream] <= 1'b1;
        refill_sof[stream] <= refill_word[stream] == 0;
        refill_data[stream] <= {$urandom, $urandom};
        refill_word[stream]++;
      end else if (inputs_defined) begin
        refill_valid[stream] <= 1'b0;
        refill_sof[stream] <= 'x;
        refill_data[stream] <= 'x;
      end
    end
  end

  // bus reads, a few of them with byte size to get the error response
  always @(posedge clk_fab) begin
    if (ahb_ready === 1'b1 || !bus_traffic) begin
      if (bus_traffic && $urandom_range(1) != 0) begin
        ahb_sel <= 1'b1;
        ahb_trans <= 2'b10;
        ahb_write <= 1'b0;
        ahb_size <= $urandom_range(7) == 0 ? 3'd0 : 3'd2;
        ahb_addr <= $urandom_range(3) == 0 ? 12'($urandom) : 12'($urandom_range(11) * 4);
      end else if (inputs_defined) begin
        ahb_sel <= 1'b0;
        ahb_trans <= 'x;
        ahb_write <= 'x;
        ahb_size <= 'x;
        ahb_addr <= 'x;
      end
    end
  end

  // checks
  bit check_pix = 1'b0;
  bit check_fab = 1'b0;
  int unknowns = 0;
  int output_pixels = 0;
  int words_taken [2] = '{0, 0};
  int transfers = 0;
  int errors = 0;
  int unknown_data = 0;
  bit read_data_phase = 1'b0;

  function automatic void check(string name, logic value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= REPORTED) $error("reset xcheck: %s is unknown at %0t", name, $realtime);
    end
  endfunction

  always @(negedge clk_pix) begin
    if (check_pix) begin
      check("px_valid", px_valid);
      check("rf_prev_ready", rf_prev_ready);
      check("rf_next_ready", rf_next_ready);
    end
    output_pixels += px_valid === 1'b1;
    if (check_pix && px_valid === 1'b1) unknown_data += $isunknown({px_sof, px_eol, px_data});
    words_taken[0] += rf_prev_valid === 1'b1 && rf_prev_ready === 1'b1;
    words_taken[1] += rf_next_valid === 1'b1 && rf_next_ready === 1'b1;
  end

  always @(negedge clk_fab) begin
    if (check_fab) begin
      check("ahb_readyout", ahb_readyout);
      check("ahb_resp", ahb_resp);
    end
    if (check_fab && read_data_phase && ahb_readyout === 1'b1 && ahb_resp === 1'b0) unknown_data += $isunknown(ahb_rdata);
    if (ahb_ready === 1'b1) read_data_phase = ahb_sel === 1'b1 && ahb_trans === 2'b10 && ahb_write === 1'b0;
    transfers += ahb_sel === 1'b1 && ahb_trans === 2'b10 && ahb_ready === 1'b1;
    errors += ahb_readyout === 1'b0;
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);
    repeat (4) @(posedge clk_fab);

    // both resets with idle inputs
    #2.1;
    rst_pix_n = 1'b0;
    rst_fab_n = 1'b0;
    inputs_defined = 1'b1;
    @(posedge clk_pix);
    @(posedge clk_fab);
    check_pix = 1'b1;
    check_fab = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk_fab);

    // fabric released on its clock, pixel at any time
    rst_fab_n <= 1'b1;
    #2.7;
    rst_pix_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk_pix);

    // random traffic
    pixel_traffic = 1'b1;
    bus_traffic = 1'b1;
    repeat (TRAFFIC_CYCLES) @(posedge clk_pix);

    // pixel reset alone in mid-traffic, after which both refill streams start a new frame
    #1.1;
    rst_pix_n = 1'b0;
    beat = 0;
    refill_word = '{0, 0};
    repeat (RESET_CYCLES) @(posedge clk_pix);
    #1.7;
    rst_pix_n = 1'b1;
    repeat (AFTER_RESET_CYCLES) @(posedge clk_pix);

    // fabric reset alone in mid-traffic, with the bus idle while it lasts
    @(posedge clk_fab);
    #0.9;
    rst_fab_n = 1'b0;
    bus_traffic = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_fab);
    rst_fab_n <= 1'b1;
    bus_traffic = 1'b1;
    repeat (AFTER_RESET_CYCLES) @(posedge clk_pix);

    $display("reset xcheck: %0d pixel beats in, %0d pixels out, %0d and %0d refill words taken, %0d bus transfers, %0d error responses",
             beat_count, output_pixels, words_taken[0], words_taken[1], transfers, errors);
    $display("reset xcheck: %0d output pixels or read data with unknown bits", unknown_data);
    if (unknowns > 0) begin
      $fatal(1, "reset xcheck: %0d unknown control outputs", unknowns);
    end
    $display("reset xcheck: no control output unknown after reset");
    $finish;
  end

endmodule
