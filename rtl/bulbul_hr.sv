module bulbul_hr (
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

endmodule
