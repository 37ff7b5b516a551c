package hr_pkg;

  // sizing
  localparam int N_CAND = 8;
  localparam int N_SLOT = 8;

  // slice geometry
  localparam int COLUMNS = 1024;
  localparam int BLOCKS = COLUMNS / 8;
  localparam int WORDS_PER_LINE = COLUMNS / 4;
  localparam int LINE_SLOTS = 10;
  localparam int BANKS = 10;
  localparam int PAIRS = BANKS / 2;
  localparam int MAX_DX = 32;
  localparam int MAX_DY = 4;

  // pixel latency from input pins to output pins
  localparam int LATENCY = 32;

  // vector word fields
  localparam int VX_BITS = 10;
  localparam int VY_BITS = 6;
  localparam int VEC_BITS = VX_BITS + VY_BITS;

  typedef struct packed {
    logic signed [VY_BITS-1:0] vy;
    logic signed [VX_BITS-1:0] vx;
  } vector_t;

  typedef struct packed {
    logic [3:0] reserved;
    logic side;
    logic occ;
    logic eol;
    logic sof;
    vector_t prev_field;
    vector_t current;
  } mv_word_t;

  typedef struct packed {
    logic [7:0] c;
    logic [7:0] y;
  } pixel_t;

  // settings that cross into the pixel domain as one snapshot
  typedef struct packed {
    logic enable;
    logic [7:0] phase;
    logic [10:0] height;
    logic [3:0] bonus;
    logic [3:0] shift;
    logic [3:0] base;
  } config_t;

  localparam config_t CONFIG_RESET = '{
    enable: 1'b1,
    phase: 8'd128,
    height: 11'd1080,
    bonus: 4'd4,
    shift: 4'd6,
    base: 4'd8
  };

  // status counters returned to the fabric domain
  typedef struct packed {
    logic [15:0] underrun;
    logic [15:0] rf_next_errors;
    logic [15:0] rf_prev_errors;
    logic [15:0] dropped;
    logic [15:0] framing;
  } counters_t;

endpackage
