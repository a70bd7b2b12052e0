// ============================================================================
// udine_pkg.sv : sizes shared by the lane and the top
// ============================================================================

package udine_pkg;

  // Lattice size
  localparam int NODES        = 16;
  localparam int INDEX_BITS   = 4;

  // Pixel and table formats
  localparam int CHANNEL_BITS = 16;
  localparam int PIXEL_BITS   = 48;
  localparam int FRAC_BITS    = 12;
  localparam int SHIFT_BITS   = 5;
  localparam int RECIP_BITS   = 21;

  // Download bus
  localparam int DL_ADDR_BITS = 12;
  localparam logic [1:0] DL_LATTICE     = 2'd0;
  localparam logic [1:0] DL_BREAKPOINT  = 2'd1;
  localparam logic [1:0] DL_RECIPROCAL  = 2'd2;

  // Lattice memories
  localparam int BANKS          = 8;
  localparam int SRAMS_PER_LANE = 16;
  localparam int SRAM_WORDS     = 256;
  localparam int SRAM_BITS      = 64;
  localparam int LANES          = 4;

endpackage
