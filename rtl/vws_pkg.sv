// ============================================================================
// vws_pkg.sv : sizes shared by the scheduler units
// ============================================================================

package vws_pkg;

  // ------------------------------------------------------------------------
  // Sizing
  // ------------------------------------------------------------------------
  localparam int NUM_BINS         = 6;
  localparam int BIN_BITS         = 3;
  localparam int ADDRESS_BITS     = 40;
  localparam int FRAME_BITS       = 16;
  localparam int LSN_BITS         = 64;
  localparam int SLOT_BITS        = 9;
  localparam int SLOTS            = 512;
  localparam int DESCRIPTOR_BITS  = 120;
  localparam int RUN_LENGTH       = 8;
  localparam int RUNS_PER_BIN     = 16;
  localparam int EXTENT_PAGES     = 32;
  localparam int INFLIGHT_ENTRIES = 64;
  localparam int TAG_BITS         = 7;
  localparam int FIFO_WORDS       = 64;

endpackage
