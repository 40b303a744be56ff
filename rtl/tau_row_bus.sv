// Row bus

module tau_row_bus
  import tau_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_enable,

  // SRAM outputs and row tags
  input  logic                        read_valid,
  input  logic                        read_first,
  input  logic                        read_parity,
  input  logic                        read_zero,
  input  logic [ROW_BITS-1:0]         read_data,

  // row slices to the tiles
  output logic                        row_valid,
  output logic                        row_first,
  output logic                        row_parity,
  output logic [TILES*SLICE_BITS-1:0] row_data
);

  localparam int SLICE_OFFSET = (TILE_COLUMNS - TILE_SEEDS) / 2;

  // Register the row, zero for a row the event never wrote
  logic [ROW_BITS-1:0] row_q;
  logic                row_clk;

  tau_clock_gate u_gate_row (
    .clk        (clk),
    .enable     (read_valid || !rst_n),
    .test_enable(scan_enable),
    .gated_clk  (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_q <= read_zero ? ROW_BITS'(0) : read_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_first <= 1'b0;
      row_parity <= 1'b0;
    end else begin
      row_valid <= read_valid;
      row_first <= read_valid && read_first;
      row_parity <= read_parity;
    end
  end

  // Cut each tile's columns, zero beyond the eta edges
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      for (int j = 0; j < TILE_COLUMNS; j++) begin
        if (TILE_SEEDS * t + j < SLICE_OFFSET || TILE_SEEDS * t + j - SLICE_OFFSET >= ETA_TOWERS) begin
          row_data[SLICE_BITS*t + TOWER_BITS*j +: TOWER_BITS] = '0;
        end else begin
          row_data[SLICE_BITS*t + TOWER_BITS*j +: TOWER_BITS] = row_q[TOWER_BITS*(TILE_SEEDS*t + j - SLICE_OFFSET) +: TOWER_BITS];
        end
      end
    end
  end

endmodule
