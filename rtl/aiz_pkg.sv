// ==========================================================================
// aiz_pkg.sv: fabric sizes and configuration field positions
// ==========================================================================

package aiz_pkg;

  // Sizing
  localparam int LUTS_PER_CLUSTER = 6;

  localparam int N_LUT = LUTS_PER_CLUSTER;
  localparam int N_OUT = 2 * N_LUT;
  localparam int N_IN = ((3 * (N_LUT + 1) + 3) / 4) * 4;
  localparam int XBAR_SEL = $clog2(N_IN + N_OUT);

  // Switch box
  localparam int DIRS = 4;
  localparam int TRACKS = 16;
  localparam int L1_TRACKS = 8;
  localparam int L4_SPAN = 32;
  localparam int SB_OUTS = DIRS * TRACKS;
  localparam int SB_SEL = 4;
  localparam int CB_SEL = 5;
  localparam int CB_CHOICES = 24;

  // Configuration bits of one site
  localparam int SB_BITS = SB_OUTS * (SB_SEL + 1);
  localparam int CB_BASE = SB_BITS;
  localparam int XBAR_BASE = CB_BASE + N_IN * CB_SEL;
  localparam int LUT_BASE = XBAR_BASE + 6 * N_LUT * XBAR_SEL;
  localparam int SITE_BITS = LUT_BASE + 65 * N_LUT;

  // Chains
  localparam int SITES = 4;
  localparam int CHAINS_PER_SITE = 32;
  localparam int CHAINS = SITES * CHAINS_PER_SITE;
  localparam int ROWS = (SITE_BITS + CHAINS_PER_SITE - 1) / CHAINS_PER_SITE;
  localparam int FRAME_WORDS = 2 * ROWS;

  // Fabric
  localparam int TILE_ROWS = 2;
  localparam int TILE_COLS = 4;
  localparam int TILE_COUNT = TILE_ROWS * TILE_COLS;
  localparam int STREAM_BITS = 128;

endpackage
