// Scan converter package

package psc_pkg;

  // sizing parameter
  localparam int LANES = 2;

  // partitions
  localparam int NUM_SLICES = 4;
  localparam int NUM_VIEWS = 8;

  // view and tile geometry
  localparam int TILE_W = 64;
  localparam int TILE_H = 32;
  localparam int TILE_WORDS = 256;
  localparam int VIEW_TILES_X = 60;
  localparam int VIEW_TILES_Y = 68;
  localparam int VIEW_TILES = VIEW_TILES_X * VIEW_TILES_Y;
  localparam int TILE_BYTES = 2048;

  // spoke stream
  localparam int SPOKE_W = 64;
  localparam int SPOKE_WORDS = 64;
  localparam int SPOKES = 4096;
  localparam int WINDOW_SLOTS = 32;
  localparam int MAX_RANGE_CELL = 510;

  // packet types in header bits [63:60]
  localparam logic [3:0] PKT_SPOKE = 4'h1;
  localparam logic [3:0] PKT_VIEW = 4'h2;
  localparam logic [3:0] PKT_GLOBAL = 4'h3;
  localparam int VIEW_PKT_WORDS = 3;
  localparam int GLOBAL_PKT_WORDS = 2;
  localparam int SPOKE_PKT_WORDS = 65;

  // configuration fields on cfg_field
  localparam logic [2:0] CFG_POSITION = 3'd0;
  localparam logic [2:0] CFG_RENDER = 3'd1;
  localparam logic [2:0] CFG_BASE = 3'd2;
  localparam logic [2:0] CFG_GLOBAL = 3'd3;

  // reset values of the global settings
  localparam logic [15:0] PACE_RESET = 16'd3840;
  localparam logic [15:0] EXPIRY_RESET = 16'd343;

  // tile links
  localparam int LINK_W = 128;
  localparam int LINK_BEATS = 128;

  // frame-memory port
  localparam int AXI_ADDR_W = 32;
  localparam int AXI_DATA_W = 256;
  localparam int AXI_ID_W = 4;
  localparam int BURST_BEATS = 16;

  // polar arithmetic
  localparam int SEED_STEP = 4;
  localparam int SEEDS_PER_ROW = TILE_W / SEED_STEP + 1;
  localparam int CORDIC_STEPS = 16;
  localparam int CORDIC_W = 23;
  localparam int CORDIC_FRAC = 6;
  localparam int ANGLE_W = 20;
  localparam int POLAR_W = 18;
  localparam logic [15:0] CORDIC_GAIN_INV = 16'd39797;
  localparam int EXACT_NEAR = 8;

  // lane groups per tile row
  localparam int GROUPS_PER_ROW = (TILE_W + LANES - 1) / LANES;

endpackage
