module bulbul_hr
  import hr_pkg::*;
(
  // pixel clock domain
  input  logic        clk_pix,
  input  logic        rst_pix_n,

  input  logic        mv_valid,
  input  logic [39:0] mv_data,
  input  logic        ip_valid,
  input  logic [15:0] ip_data,

  input  logic        rf_prev_valid,
  input  logic        rf_prev_sof,
  input  logic [63:0] rf_prev_data,
  output logic        rf_prev_ready,

  input  logic        rf_next_valid,
  input  logic        rf_next_sof,
  input  logic [63:0] rf_next_data,
  output logic        rf_next_ready,

  output logic        px_valid,
  output logic        px_sof,
  output logic        px_eol,
  output logic [15:0] px_data,

  // fabric clock domain
  input  logic        clk_fab,
  input  logic        rst_fab_n,

  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic [31:0] ahb_rdata,
  output logic        ahb_readyout,
  output logic        ahb_resp,

  // scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // resets
  logic rst_n;

  rst_sync u_pix_reset (
    .clk        (clk_pix),
    .rst_n      (rst_pix_n),
    .bypass     (scan_mode),
    .rst_sync_n (rst_n)
  );

  // registers and the crossing into the pixel domain
  config_t   staging;
  config_t   pixel_config;
  counters_t counters_fab;
  counters_t counters_pix;
  logic      commit;
  logic      busy;
  logic      pix_in_reset;
  logic      cancelled;
  logic      pixel_sof;

  hr_regs u_regs (
    .clk          (clk_fab),
    .rst_n        (rst_fab_n),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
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
    .rst_pix_n    (rst_n),
    .staging      (staging),
    .commit       (commit),
    .busy         (busy),
    .pix_in_reset (pix_in_reset),
    .cancelled    (cancelled),
    .counters_fab (counters_fab),
    .pixel_sof    (pixel_sof),
    .pixel_config (pixel_config),
    .counters_pix (counters_pix)
  );

  // refill and line buffers
  logic                   pixel_done;
  logic [10:0]            lines_fetched;
  logic                   prev_matched;
  logic                   next_matched;
  logic [10:0]            prev_lines_written;
  logic [10:0]            next_lines_written;
  logic                   prev_framing_error;
  logic                   next_framing_error;
  logic [BANKS-1:0]       prev_write_request;
  logic [BANKS-1:0]       next_write_request;
  logic [BANKS-1:0][7:0]  prev_write_address;
  logic [BANKS-1:0][7:0]  next_write_address;
  logic [BANKS-1:0][63:0] prev_write_data;
  logic [BANKS-1:0][63:0] next_write_data;
  logic [BANKS-1:0]       prev_write_taken;
  logic [BANKS-1:0]       next_write_taken;
  logic [BANKS-1:0]       prev_read_enable;
  logic [BANKS-1:0]       next_read_enable;
  logic [BANKS-1:0][7:0]  prev_read_address;
  logic [BANKS-1:0][7:0]  next_read_address;
  logic [PAIRS-1:0][63:0] prev_pair_q;
  logic [PAIRS-1:0][63:0] next_pair_q;

  hr_refill u_refill_prev (
    .clk           (clk_pix),
    .rst_n         (rst_n),
    .rf_valid      (rf_prev_valid),
    .rf_sof        (rf_prev_sof),
    .rf_data       (rf_prev_data),
    .rf_ready      (rf_prev_ready),
    .write_request (prev_write_request),
    .write_address (prev_write_address),
    .write_data    (prev_write_data),
    .write_taken   (prev_write_taken),
    .height        (pixel_config.height),
    .pixel_sof     (pixel_sof),
    .pixel_done    (pixel_done),
    .lines_fetched (lines_fetched),
    .matched       (prev_matched),
    .lines_written (prev_lines_written),
    .framing_error (prev_framing_error)
  );

  hr_refill u_refill_next (
    .clk           (clk_pix),
    .rst_n         (rst_n),
    .rf_valid      (rf_next_valid),
    .rf_sof        (rf_next_sof),
    .rf_data       (rf_next_data),
    .rf_ready      (rf_next_ready),
    .write_request (next_write_request),
    .write_address (next_write_address),
    .write_data    (next_write_data),
    .write_taken   (next_write_taken),
    .height        (pixel_config.height),
    .pixel_sof     (pixel_sof),
    .pixel_done    (pixel_done),
    .lines_fetched (lines_fetched),
    .matched       (next_matched),
    .lines_written (next_lines_written),
    .framing_error (next_framing_error)
  );

  hr_linebuf u_linebuf_prev (
    .clk           (clk_pix),
    .rst_n         (rst_n),
    .read_enable   (prev_read_enable),
    .read_address  (prev_read_address),
    .pair_q        (prev_pair_q),
    .write_request (prev_write_request),
    .write_address (prev_write_address),
    .write_data    (prev_write_data),
    .write_taken   (prev_write_taken)
  );

  hr_linebuf u_linebuf_next (
    .clk           (clk_pix),
    .rst_n         (rst_n),
    .read_enable   (next_read_enable),
    .read_address  (next_read_address),
    .pair_q        (next_pair_q),
    .write_request (next_write_request),
    .write_address (next_write_address),
    .write_data    (next_write_data),
    .write_taken   (next_write_taken)
  );

  // candidates and fetch
  logic        candidate_valid;
  logic [2:0]  candidate_index;
  vector_t     candidate_vector;
  logic [6:0]  candidate_block;
  logic [7:0]  candidate_phase;
  logic [3:0]  candidate_slot;
  logic [2:0]  candidate_lines_above;
  logic [2:0]  candidate_lines_below;
  logic        candidate_half;
  logic        delayed_valid;
  logic        delayed_process;
  logic        delayed_sof;
  logic        delayed_eol;
  logic        delayed_side;
  pixel_t      delayed_ip;
  logic [2:0]  early_column;
  logic        early_half;
  config_t     aligned_config;

  hr_cand u_cand (
    .clk                   (clk_pix),
    .rst_n                 (rst_n),
    .mv_valid              (mv_valid),
    .mv_data               (mv_data),
    .ip_valid              (ip_valid),
    .ip_data               (ip_data),
    .pixel_config          (pixel_config),
    .pixel_sof             (pixel_sof),
    .prev_matched          (prev_matched),
    .prev_lines_written    (prev_lines_written),
    .prev_framing_error    (prev_framing_error),
    .next_matched          (next_matched),
    .next_lines_written    (next_lines_written),
    .next_framing_error    (next_framing_error),
    .pixel_done            (pixel_done),
    .lines_fetched         (lines_fetched),
    .candidate_valid       (candidate_valid),
    .candidate_index       (candidate_index),
    .candidate_vector      (candidate_vector),
    .candidate_block       (candidate_block),
    .candidate_phase       (candidate_phase),
    .candidate_slot        (candidate_slot),
    .candidate_lines_above (candidate_lines_above),
    .candidate_lines_below (candidate_lines_below),
    .candidate_half        (candidate_half),
    .delayed_valid         (delayed_valid),
    .delayed_process       (delayed_process),
    .delayed_sof           (delayed_sof),
    .delayed_eol           (delayed_eol),
    .delayed_side          (delayed_side),
    .delayed_ip            (delayed_ip),
    .early_column          (early_column),
    .early_half            (early_half),
    .aligned_config        (aligned_config),
    .counters              (counters_pix)
  );

  logic             load_valid;
  logic [2:0]       load_index;
  logic             load_half;
  logic [11:0][3:0] load_prev_positions;
  logic [11:0][3:0] load_next_positions;
  logic [3:0][63:0] prev_lanes;
  logic [3:0][63:0] next_lanes;

  hr_fetch u_fetch (
    .clk                   (clk_pix),
    .rst_n                 (rst_n),
    .candidate_valid       (candidate_valid),
    .candidate_index       (candidate_index),
    .candidate_vector      (candidate_vector),
    .candidate_block       (candidate_block),
    .candidate_phase       (candidate_phase),
    .candidate_slot        (candidate_slot),
    .candidate_lines_above (candidate_lines_above),
    .candidate_lines_below (candidate_lines_below),
    .candidate_half        (candidate_half),
    .prev_read_enable      (prev_read_enable),
    .prev_read_address     (prev_read_address),
    .prev_pair_q           (prev_pair_q),
    .next_read_enable      (next_read_enable),
    .next_read_address     (next_read_address),
    .next_pair_q           (next_pair_q),
    .load_valid            (load_valid),
    .load_index            (load_index),
    .load_half             (load_half),
    .load_prev_positions   (load_prev_positions),
    .load_next_positions   (load_next_positions),
    .prev_lanes            (prev_lanes),
    .next_lanes            (next_lanes)
  );

  // run buffers and alignment
  logic                     aligned_valid;
  logic                     aligned_process;
  logic                     aligned_sof;
  logic                     aligned_eol;
  logic                     aligned_side;
  pixel_t                   aligned_ip;
  pixel_t [N_CAND-1:0][4:0] aligned_prev;
  pixel_t [N_CAND-1:0][4:0] aligned_next;

  hr_runbuf u_runbuf (
    .clk                 (clk_pix),
    .rst_n               (rst_n),
    .test_enable         (scan_en),
    .load_valid          (load_valid),
    .load_index          (load_index),
    .load_half           (load_half),
    .load_prev_positions (load_prev_positions),
    .load_next_positions (load_next_positions),
    .prev_lanes          (prev_lanes),
    .next_lanes          (next_lanes),
    .pixel_valid         (delayed_valid),
    .pixel_process       (delayed_process),
    .pixel_sof           (delayed_sof),
    .pixel_eol           (delayed_eol),
    .pixel_side          (delayed_side),
    .pixel_ip            (delayed_ip),
    .early_column        (early_column),
    .early_half          (early_half),
    .aligned_valid       (aligned_valid),
    .aligned_process     (aligned_process),
    .aligned_sof         (aligned_sof),
    .aligned_eol         (aligned_eol),
    .aligned_side        (aligned_side),
    .aligned_ip          (aligned_ip),
    .aligned_prev        (aligned_prev),
    .aligned_next        (aligned_next)
  );

  // scoring and output
  logic                   match_valid;
  logic                   match_process;
  logic                   match_sof;
  logic                   match_eol;
  pixel_t                 match_ip;
  pixel_t [N_CAND-1:0]    prev_center;
  pixel_t [N_CAND-1:0]    next_center;
  logic [N_CAND-1:0][4:0] weight;
  pixel_t                 chosen;

  hr_match u_match (
    .clk           (clk_pix),
    .rst_n         (rst_n),
    .valid         (aligned_valid),
    .process       (aligned_process),
    .sof           (aligned_sof),
    .eol           (aligned_eol),
    .side          (aligned_side),
    .ip            (aligned_ip),
    .prev          (aligned_prev),
    .next          (aligned_next),
    .frame_config  (aligned_config),
    .match_valid   (match_valid),
    .match_process (match_process),
    .match_sof     (match_sof),
    .match_eol     (match_eol),
    .match_ip      (match_ip),
    .prev_center   (prev_center),
    .next_center   (next_center),
    .weight        (weight)
  );

  hr_median u_median (
    .clk         (clk_pix),
    .rst_n       (rst_n),
    .ip          (match_ip),
    .prev_center (prev_center),
    .next_center (next_center),
    .weight      (weight),
    .chosen      (chosen)
  );

  hr_out u_out (
    .clk       (clk_pix),
    .rst_n     (rst_n),
    .valid     (match_valid),
    .processed (match_process),
    .sof       (match_sof),
    .eol       (match_eol),
    .ip        (match_ip),
    .chosen    (chosen),
    .px_valid  (px_valid),
    .px_sof    (px_sof),
    .px_eol    (px_eol),
    .px_data   (px_data)
  );

  // scan chains are stitched in the layout flow
  assign scan_out = '0;

endmodule
