// ============================================================================
// hz_pkg.sv
// Fragment formats and shared sizes
// ============================================================================

package hz_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int SLICES        = 8;
  localparam int RASTER_PORTS  = 4;
  localparam int DEPTH_PORTS   = 4;
  localparam int FRAGMENT_BITS = 128;
  localparam int TAG_BITS      = 24;
  localparam int INDEX_BITS    = 9;
  localparam int ROW_BITS      = 7;
  localparam int BANKS         = 4;
  localparam int ENTRY_BITS    = 64;
  localparam int DEPTH_BITS    = 24;
  localparam int STORED_BITS   = 16;
  localparam int INPUT_FIFO_DEPTH = 8;

  // --------------------------------------------------------------------------
  // Input fragment fields
  // --------------------------------------------------------------------------
  localparam int IN_TILE_X_LSB   = 0;
  localparam int IN_TILE_Y_LSB   = 6;
  localparam int IN_RATE_X       = 12;
  localparam int IN_RATE_Y       = 13;
  localparam int IN_POS_X        = 14;
  localparam int IN_POS_Y        = 15;
  localparam int IN_COVERAGE_LSB = 16;
  localparam int IN_ZWRITE       = 20;
  localparam int IN_Z0_LSB       = 21;
  localparam int IN_DZDX_LSB     = 45;
  localparam int IN_DZDY_LSB     = 69;
  localparam int IN_QUAD_ID_LSB  = 93;
  localparam int QUAD_ID_BITS    = 10;

  // --------------------------------------------------------------------------
  // Output fragment fields
  // --------------------------------------------------------------------------
  localparam int OUT_TAG_LSB     = 0;
  localparam int OUT_MASK_LSB    = 24;
  localparam int OUT_ACCEPT      = 40;
  localparam int OUT_ZWRITE      = 41;
  localparam int OUT_RATE_X      = 42;
  localparam int OUT_RATE_Y      = 43;
  localparam int OUT_POS_X       = 44;
  localparam int OUT_POS_Y       = 45;
  localparam int OUT_Z0_LSB      = 46;
  localparam int OUT_DZDX_LSB    = 70;
  localparam int OUT_DZDY_LSB    = 94;
  localparam int OUT_QUAD_ID_LSB = 118;

  // --------------------------------------------------------------------------
  // Retire tag fields
  // --------------------------------------------------------------------------
  localparam int TAG_ENTRY_LSB      = 0;
  localparam int TAG_BANK_LSB       = 4;
  localparam int TAG_GENERATION_LSB = 6;
  localparam int TAG_INDEX_LSB      = 12;
  localparam int TAG_SLICE_LSB      = 21;
  localparam int GENERATION_BITS    = 6;

  // --------------------------------------------------------------------------
  // Table entry fields
  // --------------------------------------------------------------------------
  localparam int ENTRY_MAX_LSB  = 0;
  localparam int ENTRY_MIN_LSB  = 16;
  localparam int ENTRY_AUX_LSB  = 32;
  localparam int ENTRY_MASK_LSB = 48;

endpackage
