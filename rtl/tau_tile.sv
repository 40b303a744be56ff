// Tau finder tile

module tau_tile
  import tau_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [2:0]                     tile_index,

  // row slice
  input  logic                           row_valid,
  input  logic                           row_first,
  input  logic                           row_parity,
  input  logic [SLICE_BITS-1:0]          row_data,

  // pileup offsets
  input  logic                           offset_valid,
  input  logic                           offset_parity,
  input  logic [OFFSETS*OFFSET_BITS-1:0] offset_data,

  // configuration
  input  logic                           config_valid,
  input  logic                           config_parity,
  input  logic [TOWER_BITS-1:0]          config_seed_threshold,
  input  logic [CONE_THRESHOLD_BITS-1:0] config_cone_threshold_1,
  input  logic [CONE_THRESHOLD_BITS-1:0] config_cone_threshold_2,
  input  logic [FRACTION_BITS-1:0]       config_iso_fraction,

  // candidate chain
  input  logic                           chain_in_valid,
  input  logic [CAND_BITS-1:0]           chain_in_data,
  output logic                           chain_out_valid,
  output logic [CAND_BITS-1:0]           chain_out_data,

  // scan
  input  logic                           scan_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TILE_SCAN_CHAINS-1:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_SCAN_CHAINS-1:0]    scan_out
);

  // Register the inputs
  logic                           rst_n_q;
  logic                           reset;
  logic [2:0]                     tile_index_q;
  logic                           row_valid_q;
  logic                           row_first_q;
  logic                           row_parity_q;
  logic [SLICE_BITS-1:0]          row_data_q;
  logic                           offset_valid_q;
  logic                           offset_parity_q;
  logic [OFFSETS*OFFSET_BITS-1:0] offset_data_q;
  logic                           config_valid_q;
  logic                           config_parity_q;
  logic [TOWER_BITS-1:0]          config_seed_threshold_q;
  logic [CONE_THRESHOLD_BITS-1:0] config_cone_threshold_1_q;
  logic [CONE_THRESHOLD_BITS-1:0] config_cone_threshold_2_q;
  logic [FRACTION_BITS-1:0]       config_iso_fraction_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    tile_index_q <= tile_index;
    row_valid_q <= row_valid;
    row_first_q <= row_first;
    row_parity_q <= row_parity;
    row_data_q <= row_data;
    offset_valid_q <= offset_valid;
    offset_parity_q <= offset_parity;
    offset_data_q <= offset_data;
    config_valid_q <= config_valid;
    config_parity_q <= config_parity;
    config_seed_threshold_q <= config_seed_threshold;
    config_cone_threshold_1_q <= config_cone_threshold_1;
    config_cone_threshold_2_q <= config_cone_threshold_2;
    config_iso_fraction_q <= config_iso_fraction;
  end

  assign reset = !rst_n_q;

  // Control
  logic                           slot_valid;
  logic [SLOT_BITS-1:0]           slot;
  logic [TOWER_BITS-1:0]          seed_threshold;
  logic [CONE_THRESHOLD_BITS-1:0] cone_threshold_1;
  logic [CONE_THRESHOLD_BITS-1:0] cone_threshold_2;
  logic [OFFSET_BITS-1:0]         cone_offset [RADII];
  logic [OFFSET_BITS-1:0]         annulus_offset [RADII];
  logic [FRACTION_BITS-1:0]       iso_fraction;
  logic [6:0]                     result_phi;
  logic [SLOT_BITS-1:0]           result_slot;
  logic                           result_final;

  tau_tile_ctrl u_ctrl (
    .clk                    (clk),
    .reset                  (reset),
    .scan_enable            (scan_enable),
    .row_valid              (row_valid_q),
    .row_first              (row_first_q),
    .row_parity             (row_parity_q),
    .config_valid           (config_valid_q),
    .config_parity          (config_parity_q),
    .config_seed_threshold  (config_seed_threshold_q),
    .config_cone_threshold_1(config_cone_threshold_1_q),
    .config_cone_threshold_2(config_cone_threshold_2_q),
    .config_iso_fraction    (config_iso_fraction_q),
    .offset_valid           (offset_valid_q),
    .offset_parity          (offset_parity_q),
    .offset_data            (offset_data_q),
    .slot_valid             (slot_valid),
    .slot                   (slot),
    .seed_threshold         (seed_threshold),
    .cone_threshold_1       (cone_threshold_1),
    .cone_threshold_2       (cone_threshold_2),
    .cone_offset            (cone_offset),
    .annulus_offset         (annulus_offset),
    .iso_fraction           (iso_fraction),
    .result_phi             (result_phi),
    .result_slot            (result_slot),
    .result_final           (result_final)
  );

  // Window
  logic [TOWER_BITS-1:0] window [WINDOW_ROWS][TILE_COLUMNS];

  tau_window u_window (
    .clk        (clk),
    .reset      (reset),
    .scan_enable(scan_enable),
    .shift      (row_valid_q),
    .row_data   (row_data_q),
    .window     (window)
  );

  // Seed lanes, lane l testing seed columns l, l + LANES and so on
  logic [LANES-1:0]     lane_valid;
  logic [ET_BITS-1:0]   lane_et [LANES];
  logic [LANES-1:0]     lane_isolated;
  logic [1:0]           lane_radius [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [TOWER_BITS-1:0] lane_window [WINDOW_ROWS][LANE_SPAN];

    for (genvar row = 0; row < WINDOW_ROWS; row++) begin : g_row
      for (genvar column = 0; column < LANE_SPAN; column++) begin : g_column
        assign lane_window[row][column] = window[row][lane + column];
      end
    end

    tau_seed_lane u_lane (
      .clk             (clk),
      .reset           (reset),
      .scan_enable     (scan_enable),
      .window          (lane_window),
      .slot_valid      (slot_valid),
      .slot            (slot),
      .seed_threshold  (seed_threshold),
      .cone_threshold_1(cone_threshold_1),
      .cone_threshold_2(cone_threshold_2),
      .cone_offset     (cone_offset),
      .annulus_offset  (annulus_offset),
      .iso_fraction    (iso_fraction),
      .cand_valid      (lane_valid[lane]),
      .cand_et         (lane_et[lane]),
      .cand_isolated   (lane_isolated[lane]),
      .cand_radius     (lane_radius[lane])
    );
  end

  // Candidate list
  logic                 handover_valid;
  logic [CAND_BITS-1:0] handover_list [LIST_DEPTH];

  tau_cand_list u_list (
    .clk           (clk),
    .reset         (reset),
    .scan_enable   (scan_enable),
    .tile_index    (tile_index_q),
    .lane_valid    (lane_valid),
    .lane_et       (lane_et),
    .lane_isolated (lane_isolated),
    .lane_radius   (lane_radius),
    .result_phi    (result_phi),
    .result_slot   (result_slot),
    .result_final  (result_final),
    .handover_valid(handover_valid),
    .handover_list (handover_list)
  );

  // Merge unit
  tau_cand_merge u_merge (
    .clk            (clk),
    .reset          (reset),
    .scan_enable    (scan_enable),
    .handover_valid (handover_valid),
    .handover_list  (handover_list),
    .chain_in_valid (chain_in_valid),
    .chain_in_data  (chain_in_data),
    .chain_out_valid(chain_out_valid),
    .chain_out_data (chain_out_data)
  );

  // Tie off scan until the chains are stitched
  assign scan_out = '0;

endmodule
