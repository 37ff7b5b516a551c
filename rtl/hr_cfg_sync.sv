module hr_cfg_sync
  import hr_pkg::*;
(
  input  logic      clk_fab,
  input  logic      rst_fab_n,
  input  logic      clk_pix,
  input  logic      rst_pix_n,

  input  config_t   staging,
  input  logic      commit,
  output logic      busy,
  output logic      pix_in_reset,
  output logic      cancelled,
  output counters_t counters_fab,

  input  logic      pixel_sof,
  output config_t   pixel_config,
  input  counters_t counters_pix
);

  logic pixel_released;
  logic pixel_running;
  logic pixel_running_at_fabric;
  logic fabric_running;
  logic fabric_in_reset;

  logic    request;
  logic    request_pix;
  logic    acknowledge;
  logic    acknowledge_fab;
  logic    reset_seen;
  logic    request_armed;
  logic    take;
  config_t hold;

  logic      counter_request;
  logic      counter_request_pix;
  logic      counter_acknowledge;
  logic      counter_acknowledge_fab;
  logic      counter_armed;
  logic      counter_return;
  counters_t return_value;

  // Synchronizers of the other domain's levels have no reset, so each side sees the true level in its first cycle after its own reset.

  // reset levels across
  // The pixel reset is caught asynchronously and held for two fabric edges, because a pulse shorter than a fabric cycle must still cancel a request.
  cdc_sync u_pixel_reset_hold (
    .clk   (clk_fab),
    .rst_n (rst_pix_n),
    .d     (1'b1),
    .q     (pixel_released)
  );

  cdc_sync u_pixel_reset_sync (
    .clk   (clk_fab),
    .rst_n (1'b1),
    .d     (pixel_released),
    .q     (pixel_running)
  );

  // The pixel side arms its handshakes only once the fabric side has registered its reset. Otherwise it could take a request that the fabric then cancels.
  cdc_sync u_pixel_reset_return_sync (
    .clk   (clk_pix),
    .rst_n (1'b1),
    .d     (pixel_running),
    .q     (pixel_running_at_fabric)
  );

  cdc_sync u_fabric_reset_sync (
    .clk   (clk_pix),
    .rst_n (1'b1),
    .d     (rst_fab_n),
    .q     (fabric_running)
  );

  assign pix_in_reset = ~pixel_running;
  assign fabric_in_reset = ~fabric_running;

  // snapshot handshake
  cdc_sync u_request_sync (
    .clk   (clk_pix),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_pix)
  );

  cdc_sync u_acknowledge_sync (
    .clk   (clk_fab),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_fab)
  );

  // fabric side
  always_ff @(posedge clk_fab) begin
    if (commit) begin
      hold <= staging;
    end
  end

  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      request <= 1'b0;
      cancelled <= 1'b0;
    end else begin
      request <= (request | commit) & ~acknowledge_fab & ~pix_in_reset;
      cancelled <= (request | commit) & ~acknowledge_fab & pix_in_reset;
    end
  end

  assign busy = request | acknowledge_fab;

  // pixel side
  assign take = pixel_sof & request_pix & request_armed & ~acknowledge & ~fabric_in_reset;

  // The request must be seen low at a later edge than the fabric's view of the reset. The two synchronizers can
  // resolve a request raised in the cycle that registers the reset in opposite ways, and a same-edge arm would then
  // take a request that the fabric cancels.
  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      reset_seen <= 1'b0;
      request_armed <= 1'b0;
      acknowledge <= 1'b0;
      pixel_config <= CONFIG_RESET;
    end else begin
      reset_seen <= reset_seen | ~pixel_running_at_fabric;
      request_armed <= request_armed | (reset_seen & ~request_pix);
      acknowledge <= (acknowledge | take) & request_pix & ~fabric_in_reset;
      if (take) begin
        pixel_config <= hold;
      end
    end
  end

  // counter return handshake
  cdc_sync u_counter_request_sync (
    .clk   (clk_pix),
    .rst_n (1'b1),
    .d     (counter_request),
    .q     (counter_request_pix)
  );

  cdc_sync u_counter_acknowledge_sync (
    .clk   (clk_fab),
    .rst_n (1'b1),
    .d     (counter_acknowledge),
    .q     (counter_acknowledge_fab)
  );

  assign counter_return = counter_request_pix & counter_armed & ~counter_acknowledge & ~fabric_in_reset;

  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      counter_armed <= 1'b0;
      counter_acknowledge <= 1'b0;
    end else begin
      counter_armed <= counter_armed | (~pixel_running_at_fabric & ~counter_request_pix);
      counter_acknowledge <= (counter_acknowledge | counter_return) & counter_request_pix & ~fabric_in_reset;
    end
  end

  always_ff @(posedge clk_pix) begin
    if (counter_return) begin
      return_value <= counters_pix;
    end
  end

  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      counter_request <= 1'b0;
      counters_fab <= '0;
    end else begin
      counter_request <= ~counter_acknowledge_fab & ~pix_in_reset;
      if (pix_in_reset) begin
        counters_fab <= '0;
      end else if (counter_request & counter_acknowledge_fab) begin
        counters_fab <= return_value;
      end
    end
  end

endmodule
