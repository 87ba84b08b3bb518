// Iguana-SCA shared sizes
package sca_pkg;

  // array shape
  localparam int PES_PER_TILE = 6;
  localparam int TILES = 8;
  localparam int LEVELS = 4;

  // stream element {end, last, tap, index, value}
  localparam int ELEM_W = 30;
  localparam int ELEM_END = 29;
  localparam int ELEM_LAST = 28;
  localparam int TAP_W = 8;
  localparam int INDEX_W = 12;
  localparam int VALUE_W = 8;

  // buffers and credits
  localparam int BUF_DEPTH = 16;
  localparam int CREDIT_W = 5;

  // fixed point accumulator
  localparam int ACC_W = 50;
  localparam int ACC_FRAC = 18;
  localparam int PROD_W = 37;

  // scan chains, the tiles' first
  localparam int TILE_SCAN_CHAINS = 16;
  localparam int TOP_CORE_CHAINS = 24;
  localparam int TOP_FAB_CHAINS = 2;
  localparam int TOP_SCAN_CHAINS = TILES * TILE_SCAN_CHAINS + TOP_CORE_CHAINS + TOP_FAB_CHAINS;

endpackage
