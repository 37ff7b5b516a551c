module hr_out
  import hr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        valid,
  input  logic        processed,
  input  logic        sof,
  input  logic        eol,
  input  pixel_t      ip,
  input  pixel_t      chosen,

  output logic        px_valid,
  output logic        px_sof,
  output logic        px_eol,
  output logic [15:0] px_data
);

  // the median unit's five stages
  localparam int DEPTH = 5;

  // pass-through delay
  logic [DEPTH-1:0] valid_delay;
  logic [DEPTH-1:0] process_delay;
  logic [DEPTH-1:0] sof_delay;
  logic [DEPTH-1:0] eol_delay;
  pixel_t [DEPTH-1:0] ip_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
      process_delay <= '0;
      sof_delay <= '0;
      eol_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[DEPTH-2:0], valid};
      process_delay <= {process_delay[DEPTH-2:0], processed};
      sof_delay <= {sof_delay[DEPTH-2:0], sof};
      eol_delay <= {eol_delay[DEPTH-2:0], eol};
    end
  end

  always_ff @(posedge clk) begin
    ip_delay <= {ip_delay[DEPTH-2:0], ip};
  end

  // output select and register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      px_valid <= 1'b0;
      px_sof <= 1'b0;
      px_eol <= 1'b0;
      px_data <= '0;
    end else begin
      px_valid <= valid_delay[DEPTH-1];
      px_sof <= sof_delay[DEPTH-1];
      px_eol <= eol_delay[DEPTH-1];
      if (valid_delay[DEPTH-1]) begin
        px_data <= process_delay[DEPTH-1] ? chosen : ip_delay[DEPTH-1];
      end
    end
  end

endmodule
