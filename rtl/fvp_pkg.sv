package fvp_pkg;

  // block size
  localparam int FIT_LANES = 4;
  localparam int SCAN_CHAINS = 12;

  // strip geometry
  localparam int BEATS_PER_ROW = 256;
  localparam int FRAME_ROWS = 12;
  localparam int OUT_ROWS = 8;
  localparam int WORDS = OUT_ROWS * BEATS_PER_ROW;

  // macro numbering for BIST results
  localparam int MACROS = 16;
  localparam int FIRST_STATE_MACRO = 0;
  localparam int FIRST_LINE_MACRO = 8;
  localparam int FIRST_COLOR_MACRO = 12;

endpackage
