module hr_regs
  import hr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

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

  output config_t     staging,
  output logic        commit,
  input  logic        busy,
  input  logic        pix_in_reset,
  input  logic        cancelled,
  input  counters_t   counters
);

  localparam logic [31:0] ID_VALUE = 32'h4842_0100;

  // word addresses
  localparam logic [9:0] WORD_ID     = 10'h000;
  localparam logic [9:0] WORD_CTRL   = 10'h001;
  localparam logic [9:0] WORD_PHASE  = 10'h002;
  localparam logic [9:0] WORD_HEIGHT = 10'h003;
  localparam logic [9:0] WORD_WEIGHT = 10'h004;
  localparam logic [9:0] WORD_CSCALE = 10'h005;
  localparam logic [9:0] WORD_COMMIT = 10'h006;
  localparam logic [9:0] WORD_STATUS = 10'h007;
  localparam logic [9:0] WORD_COUNT0 = 10'h008;
  localparam logic [9:0] WORD_COUNT1 = 10'h009;
  localparam logic [9:0] WORD_COUNT2 = 10'h00A;

  logic       transfer;
  logic [9:0] word;
  logic       busy_seen;
  logic       commit_refused;
  logic       error;
  logic       write_accepted;
  logic       read_accepted;

  logic        pixel_reset_flag;
  logic        cancelled_flag;
  logic [31:0] read_value;

  logic write_ctrl;
  logic write_phase;
  logic write_height;
  logic write_weight;
  logic write_status;

  // address phase
  assign transfer = ahb_sel & ahb_trans[1] & ahb_ready;
  assign word = ahb_addr[11:2];

  // A COMMIT in its data phase has not raised the request yet, so it counts as busy for the transfer behind it.
  assign busy_seen = busy | commit;

  assign commit_refused = ahb_write & (word == WORD_COMMIT) & (busy_seen | pix_in_reset);
  assign error = transfer & ((ahb_size != 3'd2) | (ahb_addr[1:0] != 2'b00) | commit_refused);
  assign write_accepted = transfer & ahb_write & ~error;
  assign read_accepted = transfer & ~ahb_write & ~error;

  // read selection
  always_comb begin
    read_value = 32'd0;
    case (word)
      WORD_ID:     read_value = ID_VALUE;
      WORD_CTRL:   read_value = {31'd0, staging.enable};
      WORD_PHASE:  read_value = {24'd0, staging.phase};
      WORD_HEIGHT: read_value = {21'd0, staging.height};
      WORD_WEIGHT: read_value = {20'd0, staging.bonus, staging.shift, staging.base};
      WORD_CSCALE: read_value = 32'd0;
      WORD_COMMIT: read_value = {31'd0, busy_seen};
      WORD_STATUS: read_value = {29'd0, cancelled_flag, pixel_reset_flag, pix_in_reset};
      WORD_COUNT0: read_value = {counters.dropped, counters.framing};
      WORD_COUNT1: read_value = {counters.rf_next_errors, counters.rf_prev_errors};
      WORD_COUNT2: read_value = {16'd0, counters.underrun};
      default:     read_value = 32'd0;
    endcase
  end

  // data phase controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_rdata <= 32'd0;
      ahb_readyout <= 1'b1;
      ahb_resp <= 1'b0;
      write_ctrl <= 1'b0;
      write_phase <= 1'b0;
      write_height <= 1'b0;
      write_weight <= 1'b0;
      write_status <= 1'b0;
      commit <= 1'b0;
    end else begin
      ahb_rdata <= read_accepted ? read_value : 32'd0;
      ahb_readyout <= ~error;
      ahb_resp <= error | (ahb_resp & ~ahb_readyout);
      write_ctrl <= write_accepted & (word == WORD_CTRL);
      write_phase <= write_accepted & (word == WORD_PHASE);
      write_height <= write_accepted & (word == WORD_HEIGHT);
      write_weight <= write_accepted & (word == WORD_WEIGHT);
      write_status <= write_accepted & (word == WORD_STATUS);
      commit <= write_accepted & (word == WORD_COMMIT);
    end
  end

  // staging registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staging <= CONFIG_RESET;
    end else begin
      if (write_ctrl) begin
        staging.enable <= ahb_wdata[0];
      end
      if (write_phase) begin
        staging.phase <= ahb_wdata[7:0];
      end
      if (write_height) begin
        staging.height <= ahb_wdata[10:0];
      end
      if (write_weight) begin
        staging.base <= ahb_wdata[3:0];
        staging.shift <= ahb_wdata[7:4];
        staging.bonus <= ahb_wdata[11:8];
      end
    end
  end

  // sticky status, set wins over clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_reset_flag <= 1'b0;
      cancelled_flag <= 1'b0;
    end else begin
      pixel_reset_flag <= pix_in_reset | (pixel_reset_flag & ~(write_status & ahb_wdata[1]));
      cancelled_flag <= cancelled | (cancelled_flag & ~(write_status & ahb_wdata[2]));
    end
  end

endmodule
