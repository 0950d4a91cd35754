// ===========================================================================
// kgmp_pkg.sv : shared sizes and constants
// ===========================================================================

package kgmp_pkg;

  // Client bus and crossing
  localparam int CHAN_W        = 4;
  localparam int BEAT_BITS     = 256;
  localparam int SIDE_BITS     = 12;
  localparam int FIFO_DEPTH    = 64;
  localparam int FIFO_SHARE    = 6;

  // Packet buffers and descriptors
  localparam int WORD_BITS     = 128;
  localparam int BUF_ADDR_W    = 8;
  localparam int LEN_W         = 11;
  localparam int DESC_BITS     = 19;
  localparam int DESC_PER_CLI  = 6;
  localparam int MAX_FRAME     = 2000;
  localparam int MIN_FRAME     = 64;

  // Staging and line
  localparam int STAGE_BYTES   = 48;
  localparam int LEVEL_W       = 6;
  localparam int LANES         = 16;
  localparam int ROW_WORDS     = 239;
  localparam int TS_COUNT      = 80;
  localparam int OMFI_COUNT    = 80;

  // GMP
  localparam int CM_W          = 14;
  localparam int PSERVER       = 15200;
  localparam int CM_BASE       = 14650;
  localparam int CM_FRAC_NUM   = 142;
  localparam int CM_FRAC_DEN   = 237;

  // Pipeline
  localparam int PICK_TO_STAGE = 7;
  localparam int PB_READ_LAT   = 3;
  localparam int DESC_READ_LAT = 2;

endpackage
