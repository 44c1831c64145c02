// ==============================================================
// wmc_pkg.sv  Sizes shared by the coalescer
// ==============================================================

package wmc_pkg;

  // --------------------------------------------------------------
  // Request format
  // --------------------------------------------------------------
  localparam int SORT_WIDTH    = 8;
  localparam int THREADS       = 8;
  localparam int BEATS         = 4;
  localparam int ADDR_BITS     = 40;
  localparam int LINE_BITS     = 33;
  localparam int OFFSET_BITS   = 7;
  localparam int SM_TAG_BITS   = 4;

  // --------------------------------------------------------------
  // Tile structures
  // --------------------------------------------------------------
  localparam int MERGE_LINES   = 16;
  localparam int QUEUE_DEPTH   = 16;
  localparam int WARP_SLOTS    = 8;
  localparam int REPLY_ENTRIES = 8;
  localparam int REQ_TAG_BITS  = 5;
  localparam int TILE_TAG_BITS = 8;

  // --------------------------------------------------------------
  // Spine and cache ports
  // --------------------------------------------------------------
  localparam int TILES         = 8;
  localparam int PORTS         = 2;
  localparam int SPINE_DEPTH   = 4;
  localparam int CACHE_CREDITS = 16;
  localparam int DRAIN_CYCLES  = 1024;
  localparam int CACHE_TAG_BITS = 11;
  localparam int SECTOR_BITS   = 256;

  // --------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------
  localparam int TILE_CHAINS   = 4;
  localparam int SCAN_CHAINS   = 35;

endpackage
