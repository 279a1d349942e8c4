package fre_pkg;

  // Sizing
  localparam int LANES = 2;
  localparam int PORTS = 4;

  // Formats
  localparam int STAMP_W = 20;
  localparam int RATE_W = 24;
  localparam int LEN_W = 17;
  localparam int TAG_W = 15;
  localparam int FTAG_W = 11;
  localparam int INDEX_W = 12;
  localparam int KSHIFT_W = 5;
  localparam int CAP_W = 25;
  localparam int DROPS_W = 8;

  // Flow table
  localparam int BANKS = 8;
  localparam int ROWS = 256;
  localparam int FIFO_DEPTH = 8;

  // Histogram
  localparam int BINS = 32;
  localparam int COUNT_W = 29;
  localparam int SUM_W = 36;
  localparam int COUNT_INC_W = 27;
  localparam int COUNT_INC_MAX = (1 << COUNT_INC_W) - 1;

  // Window exponent
  localparam int KSHIFT_MIN = 8;
  localparam int KSHIFT_MAX = 18;
  localparam int KSHIFT_RESET = 16;

  // Scan chains
  localparam int SLICE_CHAINS = 10;
  localparam int TOP_CLK_CHAINS = 5;
  localparam int TOP_HCLK_CHAINS = 1;
  localparam int TOP_CHAINS = PORTS * SLICE_CHAINS + TOP_CLK_CHAINS + TOP_HCLK_CHAINS;

  // Descriptor fields
  localparam int DESC_HASH_LSB = 0;
  localparam int DESC_LEN_LSB = 32;
  localparam int DESC_TAG_LSB = 49;

  // Flow entry, as stored in the SRAM word
  typedef struct packed {
    logic valid;
    logic [DROPS_W-1:0] drops;
    logic [FTAG_W-1:0] ftag;
    logic [STAMP_W-1:0] stamp;
    logic [RATE_W-1:0] rate;
  } entry_t;

  // Parameter set
  typedef struct packed {
    logic [RATE_W-1:0] fair_rate;
    logic [KSHIFT_W-1:0] window_shift;
    logic drop_enable;
  } params_t;

endpackage
