// ===========================================================================
// ddc_pkg.sv : Lagoon-DDC sizes and formats
// ===========================================================================

package ddc_pkg;

  // Kernel size
  localparam int TAPS = 9;

  // Strip geometry
  localparam int COLUMNS      = 512;
  localparam int BLOCK_COLS   = 64;
  localparam int BLOCKS       = COLUMNS / BLOCK_COLS;
  localparam int TILES        = 8;

  // Formats
  localparam int PIX_W        = 10;
  localparam int COEF_W       = 16;
  localparam int RES_W        = 12;
  localparam int ERR_W        = 6;
  localparam int REC_W        = 64;
  localparam int DET_W        = 61;

  // Coefficient links
  localparam int LINK_W       = 48;
  localparam int LINK_BEATS   = (TAPS * COEF_W + LINK_W - 1) / LINK_W;
  localparam int BANK_W       = 256;

endpackage
