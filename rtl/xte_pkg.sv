// Seward-XTE package

package xte_pkg;

  // Kernel shape
  localparam int TAPS = 11;
  localparam int PASSES = 2;
  localparam int LANES = 8;
  localparam int NEIGHBORS = 4;
  localparam int SYMBOLS = 4;
  localparam int BEATS = 256;
  localparam int LEAD_IN = (TAPS - 1 + SYMBOLS - 1) / SYMBOLS;

  // Word widths
  localparam int CODE_W = 2;
  localparam int RES_W = 8;
  localparam int ACC_W = 24;
  localparam int COEF_W = 16;
  localparam int SCALE_W = 16;
  localparam int MU_W = 3;
  localparam int WORD_W = 64;
  localparam int SNAP_W = LANES * SYMBOLS * (CODE_W + RES_W);

  // Tile feed and drain
  localparam int FEED_RES_W = NEIGHBORS * SYMBOLS * RES_W;
  localparam int TILE_COEFS = NEIGHBORS * TAPS;
  localparam int TILE_WORDS = TILE_COEFS / 4;
  localparam int TILE_INDEX_W = $clog2(TILE_WORDS);
  localparam int DRAIN_LATENCY = 4;

  // Kernel memories
  localparam int KERNEL_WORDS = PASSES * LANES * TILE_WORDS;
  localparam int SRAM_ADDR_W = 8;

  // Scan
  localparam int TILE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 4;
  localparam int SCAN_CHAINS = LANES * TILE_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage
