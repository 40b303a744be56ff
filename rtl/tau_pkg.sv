// Vavau-TAU package

package tau_pkg;

  // sizing
  localparam int LANES = 2;
  localparam int ROW_STEP = 8 / LANES;
  localparam int START_SPACING = 672 / LANES;

  // event geometry
  localparam int ETA_TOWERS = 64;
  localparam int PHI_ROWS = 72;
  localparam int TOWER_BITS = 10;
  localparam int BEAT_TOWERS = 32;
  localparam int BEAT_BITS = BEAT_TOWERS * TOWER_BITS;
  localparam int BEATS_PER_EVENT = 144;
  localparam int ROW_BITS = ETA_TOWERS * TOWER_BITS;
  localparam int ROW_INDEX_BITS = 7;

  // pileup density
  localparam int REGION_TOWERS = 8;
  localparam int BAND_REGIONS = ETA_TOWERS / REGION_TOWERS;
  localparam int REGIONS = BAND_REGIONS * PHI_ROWS / REGION_TOWERS;
  localparam int MEDIAN_RANK = 35;

  // tiles
  localparam int TILES = 8;
  localparam int TILE_SEEDS = 8;
  localparam int TILE_COLUMNS = 16;
  localparam int WINDOW_ROWS = 9;
  localparam int SLICE_BITS = TILE_COLUMNS * TOWER_BITS;
  localparam int READOUT_ROWS = 80;
  localparam int WRAP_ROWS = 4;

  // seed lanes
  localparam int SLOT_BITS = (ROW_STEP > 2) ? 2 : 1;
  localparam int LANE_SPAN = (ROW_STEP - 1) * LANES + 9;
  localparam int LANE_STAGES = 8;
  localparam int RADII = 3;

  // event buffer
  localparam int SRAMS = 5;
  localparam int SRAM_BITS = 128;
  localparam int SRAM_ADDR_BITS = 8;

  // arithmetic widths
  localparam int DENSITY_BITS = 16;
  localparam int OFFSET_BITS = 16;
  localparam int OFFSETS = 6;
  localparam int ET_BITS = 12;
  localparam int CONE_THRESHOLD_BITS = 16;
  localparam int FRACTION_BITS = 8;

  // candidate word
  localparam int CAND_BITS = 32;
  localparam int LIST_DEPTH = 12;
  localparam int RANK_BITS = 26;

  // scan chains
  localparam int TILE_SCAN_CHAINS = 20;
  localparam int TOP_CLK_SCAN_CHAINS = 16;
  localparam int TOP_AXI_SCAN_CHAINS = 1;
  localparam int TOP_SCAN_CHAINS = TOP_CLK_SCAN_CHAINS + TOP_AXI_SCAN_CHAINS + TILES * TILE_SCAN_CHAINS;

  // AXI4-Lite
  localparam int AXI_ADDR_BITS = 12;
  localparam int AXI_DATA_BITS = 32;

endpackage
