// ----------------------------------------------------------------------------
// peqt_pkg.sv    Shared sizes, formats and register addresses
// ----------------------------------------------------------------------------

package peqt_pkg;

  // ==========================================================================
  // Filter and burst sizes
  // ==========================================================================

  localparam int TAPS          = 24;
  localparam int ELEMENTS      = 25;
  localparam int MAIN_TAP      = 7;
  localparam int SLOTS         = 160;
  localparam int BUFFER_WORDS  = 512;
  localparam int WORDS_PER_SLOT = 12;
  localparam int CHECKPOINT_INTERVAL = 16;

  // ==========================================================================
  // Fixed-point widths
  // ==========================================================================

  localparam int SAMPLE_WIDTH  = 14;
  localparam int OPERAND_WIDTH = 18;
  localparam int STATE_WIDTH   = 32;
  localparam int TAP_WIDTH     = 16;

  // ==========================================================================
  // Burst word fields
  // ==========================================================================

  localparam int WORD_I_LSB      = 0;
  localparam int WORD_Q_LSB      = 14;
  localparam int WORD_SYMBOL_LSB = 28;
  localparam int WORD_FIRST      = 30;
  localparam int WORD_LAST       = 31;

  // ==========================================================================
  // Register addresses (byte addresses on the AHB-Lite port)
  // ==========================================================================

  localparam logic [15:0] ADDR_ID           = 16'h0000;
  localparam logic [15:0] ADDR_STATUS       = 16'h0004;
  localparam logic [15:0] ADDR_IRQ_ENABLE   = 16'h0008;
  localparam logic [15:0] ADDR_EVENT_CLEAR  = 16'h0010;
  localparam logic [15:0] ADDR_CONFIG       = 16'h0014;
  localparam logic [15:0] ADDR_START_ENERGY = 16'h0018;
  localparam logic [15:0] ADDR_SLOT_CLEAR   = 16'h001C;
  localparam logic [15:0] ADDR_LAST_BURST   = 16'h0020;
  localparam logic [15:0] ADDR_BURST_COUNTS = 16'h0024;
  localparam logic [15:0] ADDR_EVENT_COUNTS = 16'h0028;
  localparam logic [15:0] ADDR_CORE_STATUS  = 16'h002C;
  localparam logic [15:0] ADDR_TAP_WINDOW   = 16'h1000;

  localparam logic [31:0] ID_VALUE          = 32'h5045_0100;

  // ==========================================================================
  // Event flag bits
  // ==========================================================================

  localparam int EVENT_DONE     = 0;
  localparam int EVENT_FAILED   = 1;
  localparam int EVENT_RESCUE   = 2;
  localparam int EVENT_OVERFLOW = 3;

  // ==========================================================================
  // Configuration defaults
  // ==========================================================================

  localparam logic [3:0]  DEFAULT_LAMBDA_SHIFT = 4'd7;
  localparam logic [3:0]  DEFAULT_RESCUE_LIMIT = 4'd3;
  localparam logic [31:0] DEFAULT_START_ENERGY = 32'h0040_0000;

endpackage
