// Tile control

module tau_tile_ctrl
  import tau_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_enable,

  // row stream
  input  logic                           row_valid,
  input  logic                           row_first,
  input  logic                           row_parity,

  // set writes
  input  logic                           config_valid,
  input  logic                           config_parity,
  input  logic [TOWER_BITS-1:0]          config_seed_threshold,
  input  logic [CONE_THRESHOLD_BITS-1:0] config_cone_threshold_1,
  input  logic [CONE_THRESHOLD_BITS-1:0] config_cone_threshold_2,
  input  logic [FRACTION_BITS-1:0]       config_iso_fraction,
  input  logic                           offset_valid,
  input  logic                           offset_parity,
  input  logic [OFFSETS*OFFSET_BITS-1:0] offset_data,

  // slot issue to the lanes
  output logic                           slot_valid,
  output logic [SLOT_BITS-1:0]           slot,

  // settings for the slot in each lane stage
  output logic [TOWER_BITS-1:0]          seed_threshold,
  output logic [CONE_THRESHOLD_BITS-1:0] cone_threshold_1,
  output logic [CONE_THRESHOLD_BITS-1:0] cone_threshold_2,
  output logic [OFFSET_BITS-1:0]         cone_offset [RADII],
  output logic [OFFSET_BITS-1:0]         annulus_offset [RADII],
  output logic [FRACTION_BITS-1:0]       iso_fraction,

  // slot at the lane outputs
  output logic [6:0]                     result_phi,
  output logic [SLOT_BITS-1:0]           result_slot,
  output logic                           result_final
);

  // Configuration and offset sets, one per parity
  logic [TOWER_BITS-1:0]          seed_threshold_set [2];
  logic [CONE_THRESHOLD_BITS-1:0] cone_threshold_1_set [2];
  logic [CONE_THRESHOLD_BITS-1:0] cone_threshold_2_set [2];
  logic [FRACTION_BITS-1:0]       iso_fraction_set [2];
  logic [OFFSETS*OFFSET_BITS-1:0] offset_set [2];

  for (genvar parity = 0; parity < 2; parity++) begin : g_set
    logic                           config_clk;
    logic                           offset_clk;
    logic [TOWER_BITS-1:0]          seed_threshold_q;
    logic [CONE_THRESHOLD_BITS-1:0] cone_threshold_1_q;
    logic [CONE_THRESHOLD_BITS-1:0] cone_threshold_2_q;
    logic [FRACTION_BITS-1:0]       iso_fraction_q;
    logic [OFFSETS*OFFSET_BITS-1:0] offset_q;

    tau_clock_gate u_gate_config (
      .clk        (clk),
      .enable     ((config_valid & (config_parity == 1'(parity))) | reset),
      .test_enable(scan_enable),
      .gated_clk  (config_clk)
    );

    tau_clock_gate u_gate_offset (
      .clk        (clk),
      .enable     ((offset_valid & (offset_parity == 1'(parity))) | reset),
      .test_enable(scan_enable),
      .gated_clk  (offset_clk)
    );

    always_ff @(posedge config_clk) begin
      seed_threshold_q <= config_seed_threshold;
      cone_threshold_1_q <= config_cone_threshold_1;
      cone_threshold_2_q <= config_cone_threshold_2;
      iso_fraction_q <= config_iso_fraction;
    end

    always_ff @(posedge offset_clk)
      offset_q <= offset_data;

    assign seed_threshold_set[parity] = seed_threshold_q;
    assign cone_threshold_1_set[parity] = cone_threshold_1_q;
    assign cone_threshold_2_set[parity] = cone_threshold_2_q;
    assign iso_fraction_set[parity] = iso_fraction_q;
    assign offset_set[parity] = offset_q;
  end

  // Count rows of the readout, 0 while idle
  logic [6:0] row_count_q;
  logic [6:0] row_count_next;
  logic       seed_row;

  always_comb begin
    if (row_first)
      row_count_next = 7'd1;
    else if (row_count_q == '0 || row_count_q == 7'(READOUT_ROWS))
      row_count_next = '0;
    else
      row_count_next = row_count_q + 7'd1;
  end

  assign seed_row = row_count_next >= 7'(WINDOW_ROWS);

  // Issue the slots of each seed row
  logic                 issue_valid_q;
  logic [SLOT_BITS-1:0] issue_slot_q;
  logic [6:0]           issue_phi_q;
  logic                 issue_parity_q;
  logic                 issue_last_row_q;
  logic                 issue_last_slot;

  assign issue_last_slot = issue_slot_q == SLOT_BITS'(ROW_STEP - 1);

  always_ff @(posedge clk) begin
    if (reset) begin
      row_count_q <= '0;
      issue_valid_q <= 1'b0;
    end else if (row_valid) begin
      row_count_q <= row_count_next;
      issue_valid_q <= seed_row;
    end else if (issue_last_slot) begin
      issue_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      issue_slot_q <= '0;
      issue_phi_q <= row_count_next - 7'(WINDOW_ROWS);
      issue_parity_q <= row_parity;
      issue_last_row_q <= row_count_next == 7'(READOUT_ROWS);
    end else begin
      issue_slot_q <= issue_slot_q + SLOT_BITS'(1);
    end
  end

  assign slot_valid = issue_valid_q;
  assign slot = issue_slot_q;

  // Follow each slot through the lane stages
  logic [6:0]           stage_phi_q [1:LANE_STAGES];
  logic [SLOT_BITS-1:0] stage_slot_q [1:LANE_STAGES];
  logic                 stage_parity_q [1:5];
  logic                 stage_final_q [1:LANE_STAGES];

  always_ff @(posedge clk) begin
    stage_phi_q[1] <= issue_phi_q;
    stage_slot_q[1] <= issue_slot_q;
    stage_parity_q[1] <= issue_parity_q;
    for (int stage = 2; stage <= LANE_STAGES; stage++) begin
      stage_phi_q[stage] <= stage_phi_q[stage - 1];
      stage_slot_q[stage] <= stage_slot_q[stage - 1];
    end
    for (int stage = 2; stage <= 5; stage++)
      stage_parity_q[stage] <= stage_parity_q[stage - 1];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 1; stage <= LANE_STAGES; stage++)
        stage_final_q[stage] <= 1'b0;
    end else begin
      stage_final_q[1] <= issue_valid_q & issue_last_row_q & issue_last_slot;
      for (int stage = 2; stage <= LANE_STAGES; stage++)
        stage_final_q[stage] <= stage_final_q[stage - 1];
    end
  end

  assign result_phi = stage_phi_q[LANE_STAGES];
  assign result_slot = stage_slot_q[LANE_STAGES];
  assign result_final = stage_final_q[LANE_STAGES];

  // Select each setting one cycle before the stage that uses it
  logic [TOWER_BITS-1:0]          seed_threshold_q;
  logic [CONE_THRESHOLD_BITS-1:0] cone_threshold_1_q;
  logic [CONE_THRESHOLD_BITS-1:0] cone_threshold_2_q;
  logic [OFFSETS*OFFSET_BITS-1:0] offset_q;
  logic [FRACTION_BITS-1:0]       iso_fraction_q;

  always_ff @(posedge clk) begin
    seed_threshold_q <= seed_threshold_set[issue_parity_q];
    cone_threshold_1_q <= cone_threshold_1_set[stage_parity_q[2]];
    cone_threshold_2_q <= cone_threshold_2_set[stage_parity_q[2]];
    offset_q <= offset_set[stage_parity_q[3]];
    iso_fraction_q <= iso_fraction_set[stage_parity_q[5]];
  end

  assign seed_threshold = seed_threshold_q;
  assign cone_threshold_1 = cone_threshold_1_q;
  assign cone_threshold_2 = cone_threshold_2_q;
  assign iso_fraction = iso_fraction_q;

  for (genvar radius = 0; radius < RADII; radius++) begin : g_offset
    assign cone_offset[radius] = offset_q[radius * OFFSET_BITS +: OFFSET_BITS];
    assign annulus_offset[radius] = offset_q[(radius + RADII) * OFFSET_BITS +: OFFSET_BITS];
  end

  // Note the first reset
  // The registers and the top's reset synchronizer start random, so the check
  // below waits for the first reset.
  logic reset_seen = 1'b0;

  always @(posedge clk)
    if (reset)
      reset_seen <= 1'b1;

  // Rows must come no faster than one row step
  always @(posedge clk)
    if (!reset && row_valid)
      assert (!reset_seen || !issue_valid_q || issue_last_slot);

endmodule
