// ============================================================================
// dmu_pkg.sv : sizes shared by every Platypus-DMU unit
// ============================================================================

package dmu_pkg;

  // ---- Sizing -----------------------------------------------------------
  localparam int ROB_DEPTH    = 12;
  localparam int SLOT_WIDTH   = $clog2(ROB_DEPTH);

  // ---- Geometry ---------------------------------------------------------
  localparam int LANES        = 4;
  localparam int CODE_WIDTH   = 16;
  localparam int INDEX_WIDTH  = 12;
  localparam int ENTRY_WIDTH  = 10;
  localparam int VALUE_BYTES  = 12;
  localparam int VALUE_WIDTH  = 8 * VALUE_BYTES;
  localparam int LENGTH_WIDTH = 4;

  // ---- Flow control -----------------------------------------------------
  localparam int QUEUE_DEPTH  = 12;
  localparam int QUEUE_FULL   = 8;
  localparam int HEAD_CREDITS = 3;

  // ---- Scan -------------------------------------------------------------
  localparam int TILE_SCAN_CHAINS = 5;
  localparam int TOP_SCAN_CHAINS  = 28;

endpackage
