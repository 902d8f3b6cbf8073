// MLSE detector parameters

package mlse_pkg;

  // survivor depth D: 24, 32 or 40
  localparam int SURVIVOR_DEPTH = 24;

  // window and stream geometry
  localparam int WINDOW_STEPS = 256;
  localparam int STRIDE = WINDOW_STEPS - SURVIVOR_DEPTH;
  localparam int LANES = 8;
  localparam int TILES = 8;
  localparam int WINDOW_WORDS = WINDOW_STEPS / LANES;
  localparam int STRIDE_WORDS = STRIDE / LANES;

  // number formats
  localparam int SAMPLE_BITS = 8;
  localparam int FILTERED_BITS = 9;
  localparam int ALPHA_BITS = 6;
  localparam int COEF_BITS = 10;
  localparam int ERROR_BITS = 6;
  localparam int METRIC_BITS = 10;
  localparam int BRANCH_BITS = 8;

  // scan chains
  localparam int TILE_CHAINS = 4;
  localparam int TOP_CHAINS = 6;

endpackage
