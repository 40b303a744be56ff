// Seed lane

module tau_seed_lane
  import tau_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_enable,

  // window columns reachable from this lane
  input  logic [TOWER_BITS-1:0]          window [WINDOW_ROWS][LANE_SPAN],
  input  logic                           slot_valid,
  input  logic [SLOT_BITS-1:0]           slot,

  // settings of the event in each stage
  input  logic [TOWER_BITS-1:0]          seed_threshold,
  input  logic [CONE_THRESHOLD_BITS-1:0] cone_threshold_1,
  input  logic [CONE_THRESHOLD_BITS-1:0] cone_threshold_2,
  input  logic [OFFSET_BITS-1:0]         cone_offset [RADII],
  input  logic [OFFSET_BITS-1:0]         annulus_offset [RADII],
  input  logic [FRACTION_BITS-1:0]       iso_fraction,

  // candidate
  output logic                           cand_valid,
  output logic [ET_BITS-1:0]             cand_et,
  output logic                           cand_isolated,
  output logic [1:0]                     cand_radius
);

  localparam int TOWERS = 49;
  localparam int PAIRS = (TOWERS - 1) / 2;
  localparam int QUADS = PAIRS / 2;

  // Ring of a tower at (dphi, deta) from the seed
  function automatic int ring_of(input int dphi, input int deta);
    int distance;
    distance = dphi * dphi + deta * deta;
    if (distance == 0)
      return 0;
    for (int ring = 1; ring <= 4; ring++)
      if (distance <= ring * ring)
        return ring;
    return 5;
  endfunction

  // Position in the 9x9 block, (dphi + 4) * 9 + deta + 4, of the tower at an index in ring order
  function automatic int tower_position(input int index);
    int count;
    count = 0;
    for (int ring = 0; ring <= 4; ring++)
      for (int dphi = -4; dphi <= 4; dphi++)
        for (int deta = -4; deta <= 4; deta++)
          if (ring_of(dphi, deta) == ring) begin
            if (count == index)
              return (dphi + 4) * 9 + deta + 4;
            count++;
          end
    return 0;
  endfunction

  // Index in ring order of the tower at (dphi, deta)
  function automatic int tower_index(input int dphi, input int deta);
    for (int index = 0; index < TOWERS; index++)
      if (tower_position(index) == (dphi + 4) * 9 + deta + 4)
        return index;
    return 0;
  endfunction

  localparam int NORTH_WEST = tower_index(-1, -1);
  localparam int NORTH      = tower_index(-1, 0);
  localparam int NORTH_EAST = tower_index(-1, 1);
  localparam int WEST       = tower_index(0, -1);
  localparam int EAST       = tower_index(0, 1);
  localparam int SOUTH_WEST = tower_index(1, -1);
  localparam int SOUTH      = tower_index(1, 0);
  localparam int SOUTH_EAST = tower_index(1, 1);

  // Stage clocks
  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;
  logic stage4_clk;
  logic stage5_clk;
  logic stage6_clk;
  logic stage7_clk;
  logic stage8_clk;

  // Stage valids, set only for seeds from stage 2 on
  logic stage1_valid_q;
  logic stage2_valid_q;
  logic stage3_valid_q;
  logic stage4_valid_q;
  logic stage5_valid_q;
  logic stage6_valid_q;
  logic stage7_valid_q;
  logic stage8_valid_q;
  logic seed_found;

  // Gate each stage on the valid before it
  tau_clock_gate u_gate_stage1 (
    .clk        (clk),
    .enable     (slot_valid | reset),
    .test_enable(scan_enable),
    .gated_clk  (stage1_clk)
  );

  tau_clock_gate u_gate_stage2 (
    .clk        (clk),
    .enable     (stage1_valid_q | reset),
    .test_enable(scan_enable),
    .gated_clk  (stage2_clk)
  );

  tau_clock_gate u_gate_stage3 (
    .clk        (clk),
    .enable     (stage2_valid_q | reset),
    .test_enable(scan_enable),
    .gated_clk  (stage3_clk)
  );

  tau_clock_gate u_gate_stage4 (
    .clk        (clk),
    .enable     (stage3_valid_q | reset),
    .test_enable(scan_enable),
    .gated_clk  (stage4_clk)
  );

  tau_clock_gate u_gate_stage5 (
    .clk        (clk),
    .enable     (stage4_valid_q | reset),
    .test_enable(scan_enable),
    .gated_clk  (stage5_clk)
  );

  tau_clock_gate u_gate_stage6 (
    .clk        (clk),
    .enable     (stage5_valid_q | reset),
    .test_enable(scan_enable),
    .gated_clk  (stage6_clk)
  );

  tau_clock_gate u_gate_stage7 (
    .clk        (clk),
    .enable     (stage6_valid_q | reset),
    .test_enable(scan_enable),
    .gated_clk  (stage7_clk)
  );

  tau_clock_gate u_gate_stage8 (
    .clk        (clk),
    .enable     (stage7_valid_q | reset),
    .test_enable(scan_enable),
    .gated_clk  (stage8_clk)
  );

  // Stage 1: gather the 49 towers of the slot's seed
  logic [TOWER_BITS-1:0] gathered [TOWERS];
  logic [TOWER_BITS-1:0] stage1_tower_q [TOWERS];

  for (genvar index = 0; index < TOWERS; index++) begin : g_gather
    localparam int ROW = tower_position(index) / 9;
    localparam int COLUMN = tower_position(index) % 9;

    always_comb begin
      gathered[index] = window[ROW][COLUMN];
      for (int step = 1; step < ROW_STEP; step++)
        if (slot == SLOT_BITS'(step))
          gathered[index] = window[ROW][step * LANES + COLUMN];
    end
  end

  always_ff @(posedge stage1_clk)
    for (int index = 0; index < TOWERS; index++)
      stage1_tower_q[index] <= gathered[index];

  // Stage 2: seed test, strict toward the previous row and the lower eta
  logic [TOWER_BITS-1:0] seed;

  assign seed = stage1_tower_q[0];
  assign seed_found = (seed > seed_threshold)
                    & (seed > stage1_tower_q[NORTH_WEST])
                    & (seed > stage1_tower_q[NORTH])
                    & (seed > stage1_tower_q[NORTH_EAST])
                    & (seed > stage1_tower_q[WEST])
                    & (seed >= stage1_tower_q[EAST])
                    & (seed >= stage1_tower_q[SOUTH_WEST])
                    & (seed >= stage1_tower_q[SOUTH])
                    & (seed >= stage1_tower_q[SOUTH_EAST]);

  // Add rings 1 to 4 in groups of four towers
  logic [TOWER_BITS:0]   pair [PAIRS];
  logic [TOWER_BITS-1:0] stage2_seed_q;
  logic [11:0]           stage2_quad_q [QUADS];

  for (genvar index = 0; index < PAIRS; index++) begin : g_pair
    assign pair[index] = (TOWER_BITS + 1)'(stage1_tower_q[2 * index + 1]) + (TOWER_BITS + 1)'(stage1_tower_q[2 * index + 2]);
  end

  always_ff @(posedge stage2_clk) begin
    stage2_seed_q <= seed;
    for (int index = 0; index < QUADS; index++)
      stage2_quad_q[index] <= 12'(pair[2 * index]) + 12'(pair[2 * index + 1]);
  end

  // Stage 3: rings 1 and 2 with the inner cones, halves of rings 3 and 4
  logic [12:0] cone1;
  logic [12:0] ring2;
  logic [12:0] stage3_cone1_q;
  logic [13:0] stage3_cone2_q;
  logic [12:0] stage3_ring2_q;
  logic [13:0] stage3_ring3_q;
  logic [13:0] stage3_ring4_low_q;
  logic [11:0] stage3_ring4_high_q;

  assign cone1 = 13'(stage2_seed_q) + 13'(stage2_quad_q[0]);
  assign ring2 = 13'(stage2_quad_q[1]) + 13'(stage2_quad_q[2]);

  always_ff @(posedge stage3_clk) begin
    stage3_cone1_q <= cone1;
    stage3_cone2_q <= 14'(cone1) + 14'(ring2);
    stage3_ring2_q <= ring2;
    stage3_ring3_q <= 14'(13'(stage2_quad_q[3]) + 13'(stage2_quad_q[4])) + 14'(13'(stage2_quad_q[5]) + 13'(stage2_quad_q[6]));
    stage3_ring4_low_q <= 14'(13'(stage2_quad_q[7]) + 13'(stage2_quad_q[8])) + 14'(13'(stage2_quad_q[9]) + 13'(stage2_quad_q[10]));
    stage3_ring4_high_q <= stage2_quad_q[11];
  end

  // Stage 4: radius choice on rings 0 to 2, and the ring sums for every radius
  logic [1:0]  radius;
  logic [1:0]  stage4_radius_q;
  logic [12:0] stage4_cone1_q;
  logic [13:0] stage4_cone2_q;
  logic [14:0] stage4_cone3_q;
  logic [13:0] stage4_ring3_q;
  logic [14:0] stage4_ring2_3_q;
  logic [14:0] stage4_ring4_q;

  always_comb begin
    if (16'(stage3_cone2_q) >= cone_threshold_2)
      radius = 2'd1;
    else if (16'(stage3_cone2_q) >= cone_threshold_1)
      radius = 2'd2;
    else
      radius = 2'd3;
  end

  always_ff @(posedge stage4_clk) begin
    stage4_radius_q <= radius;
    stage4_cone1_q <= stage3_cone1_q;
    stage4_cone2_q <= stage3_cone2_q;
    stage4_cone3_q <= 15'(stage3_cone2_q) + 15'(stage3_ring3_q);
    stage4_ring3_q <= stage3_ring3_q;
    stage4_ring2_3_q <= 15'(stage3_ring2_q) + 15'(stage3_ring3_q);
    stage4_ring4_q <= 15'(stage3_ring4_low_q) + 15'(stage3_ring4_high_q);
  end

  // Stage 5: cone and annulus of the chosen radius, less their pileup offsets
  logic [14:0]            cone;
  logic [14:0]            annulus_inner;
  logic [OFFSET_BITS-1:0] cone_correction;
  logic [OFFSET_BITS-1:0] annulus_correction;
  logic [15:0]            annulus;
  logic [1:0]             stage5_radius_q;
  logic [16:0]            stage5_cone_q;
  logic [16:0]            stage5_annulus_q;

  always_comb begin
    case (stage4_radius_q)
      2'd1: begin
        cone = 15'(stage4_cone1_q);
        annulus_inner = stage4_ring2_3_q;
        cone_correction = cone_offset[0];
        annulus_correction = annulus_offset[0];
      end
      2'd2: begin
        cone = 15'(stage4_cone2_q);
        annulus_inner = 15'(stage4_ring3_q);
        cone_correction = cone_offset[1];
        annulus_correction = annulus_offset[1];
      end
      default: begin
        cone = stage4_cone3_q;
        annulus_inner = '0;
        cone_correction = cone_offset[2];
        annulus_correction = annulus_offset[2];
      end
    endcase
  end

  assign annulus = 16'(annulus_inner) + 16'(stage4_ring4_q);

  always_ff @(posedge stage5_clk) begin
    stage5_radius_q <= stage4_radius_q;
    stage5_cone_q <= 17'(cone) - 17'(cone_correction);
    stage5_annulus_q <= 17'(annulus) - 17'(annulus_correction);
  end

  // Stage 6: floor at zero and saturate
  logic [ET_BITS-1:0] cone_corrected;
  logic [ET_BITS-1:0] annulus_corrected;
  logic [1:0]         stage6_radius_q;
  logic [ET_BITS-1:0] stage6_cone_q;
  logic [ET_BITS-1:0] stage6_annulus_q;

  always_comb begin
    if (stage5_cone_q[16])
      cone_corrected = '0;
    else if (stage5_cone_q[15:ET_BITS] != '0)
      cone_corrected = '1;
    else
      cone_corrected = stage5_cone_q[ET_BITS-1:0];
  end

  always_comb begin
    if (stage5_annulus_q[16])
      annulus_corrected = '0;
    else if (stage5_annulus_q[15:ET_BITS] != '0)
      annulus_corrected = '1;
    else
      annulus_corrected = stage5_annulus_q[ET_BITS-1:0];
  end

  always_ff @(posedge stage6_clk) begin
    stage6_radius_q <= stage5_radius_q;
    stage6_cone_q <= cone_corrected;
    stage6_annulus_q <= annulus_corrected;
  end

  // Stage 7: fraction times cone, in two halves of four partial products
  logic [15:0]        partial [FRACTION_BITS];
  logic [1:0]         stage7_radius_q;
  logic [ET_BITS-1:0] stage7_cone_q;
  logic [ET_BITS-1:0] stage7_annulus_q;
  logic [15:0]        stage7_product_low_q;
  logic [15:0]        stage7_product_high_q;

  for (genvar bit_index = 0; bit_index < FRACTION_BITS; bit_index++) begin : g_partial
    assign partial[bit_index] = iso_fraction[bit_index] ? 16'(stage6_cone_q) << (bit_index % 4) : '0;
  end

  always_ff @(posedge stage7_clk) begin
    stage7_radius_q <= stage6_radius_q;
    stage7_cone_q <= stage6_cone_q;
    stage7_annulus_q <= stage6_annulus_q;
    stage7_product_low_q <= (partial[0] + partial[1]) + (partial[2] + partial[3]);
    stage7_product_high_q <= (partial[4] + partial[5]) + (partial[6] + partial[7]);
  end

  // Stage 8: isolation, 256 * annulus <= fraction * cone
  logic [19:0]        product;
  logic [1:0]         stage8_radius_q;
  logic [ET_BITS-1:0] stage8_et_q;
  logic               stage8_isolated_q;

  assign product = (20'(stage7_product_high_q) << 4) + 20'(stage7_product_low_q);

  always_ff @(posedge stage8_clk) begin
    stage8_radius_q <= stage7_radius_q;
    stage8_et_q <= stage7_cone_q;
    stage8_isolated_q <= ({stage7_annulus_q, 8'b0} <= product);
  end

  // Advance the valids
  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid_q <= 1'b0;
      stage2_valid_q <= 1'b0;
      stage3_valid_q <= 1'b0;
      stage4_valid_q <= 1'b0;
      stage5_valid_q <= 1'b0;
      stage6_valid_q <= 1'b0;
      stage7_valid_q <= 1'b0;
      stage8_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= slot_valid;
      stage2_valid_q <= stage1_valid_q & seed_found;
      stage3_valid_q <= stage2_valid_q;
      stage4_valid_q <= stage3_valid_q;
      stage5_valid_q <= stage4_valid_q;
      stage6_valid_q <= stage5_valid_q;
      stage7_valid_q <= stage6_valid_q;
      stage8_valid_q <= stage7_valid_q;
    end
  end

  assign cand_valid = stage8_valid_q;
  assign cand_et = stage8_et_q;
  assign cand_isolated = stage8_isolated_q;
  assign cand_radius = stage8_radius_q;

endmodule
