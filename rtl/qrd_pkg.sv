// =============================================================================
// qrd_pkg.sv : merge node sizes, link widths and formats
// =============================================================================

package qrd_pkg;

  // ---------------------------------------------------------------------------
  // Sizing
  // ---------------------------------------------------------------------------
  localparam int LANES        = 2;
  localparam int TILES        = 8;
  localparam int ORDER        = 16;
  localparam int VECTORS      = 8;
  localparam int ROWS         = 2 * ORDER;

  // ---------------------------------------------------------------------------
  // Entries: {imag, real}, 16-bit two's complement parts
  // ---------------------------------------------------------------------------
  localparam int PART_W       = 16;
  localparam int ENTRY_W      = 2 * PART_W;
  localparam int ACC_W        = 40;
  localparam int EXP_W        = 6;
  localparam int INDEX_W      = 16;

  // ---------------------------------------------------------------------------
  // Problems and streams
  // ---------------------------------------------------------------------------
  localparam int PROBLEM_ENTRIES = ORDER * (ORDER + 1) / 2 + ORDER * VECTORS;
  localparam int STREAM_BEATS    = PROBLEM_ENTRIES / 2;
  localparam int RESULT_WORDS    = 136;

  // ---------------------------------------------------------------------------
  // Links between tiles
  // ---------------------------------------------------------------------------
  localparam int LOAD_W       = 4 * ENTRY_W;
  localparam int REFL_W       = 128;
  localparam int UNLOAD_W     = 2 * ENTRY_W;
  localparam int UNLOAD_ADDR_W = 8;
  localparam int REFL_INDEX_W = 4;

endpackage
