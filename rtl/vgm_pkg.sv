// ----------------------------------------------------------------------------
// vgm_pkg.sv: widths and sizing parameters
// ----------------------------------------------------------------------------
package vgm_pkg;

  // sizing
  localparam int FIR_TAPS          = 6;

  // sample and coefficient widths
  localparam int CHANNELS          = 8;
  localparam int SAMPLE_WIDTH      = 12;
  localparam int VECTOR_WIDTH      = CHANNELS * SAMPLE_WIDTH;
  localparam int SAMPLES_PER_WORD  = 4;
  localparam int WORD_WIDTH        = SAMPLES_PER_WORD * VECTOR_WIDTH;
  localparam int COEF_WIDTH        = 10;
  localparam int OFFSET_WIDTH      = 16;
  localparam int SET_WIDTH         = 2 * CHANNELS * COEF_WIDTH + 2 * OFFSET_WIDTH;
  localparam int PRODUCT_WIDTH     = SAMPLE_WIDTH + COEF_WIDTH;
  localparam int SUM_WIDTH         = PRODUCT_WIDTH + 3;
  localparam int OUT_WIDTH         = 16;
  localparam int TAP_WIDTH         = 16;
  localparam int TAP_FRACTION      = 14;

  // memories
  localparam int SRAM_DEPTH        = 256;
  localparam int ADDR_WIDTH        = 8;

  // configuration bus
  localparam int CFG_ADDR_WIDTH    = 11;

endpackage
