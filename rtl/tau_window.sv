// Tower window

module tau_window
  import tau_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_enable,
  input  logic                  shift,
  input  logic [SLICE_BITS-1:0] row_data,
  output logic [TOWER_BITS-1:0] window [WINDOW_ROWS][TILE_COLUMNS]
);

  logic                  window_clk;
  logic [TOWER_BITS-1:0] window_q [WINDOW_ROWS][TILE_COLUMNS];

  // Gate on the row step
  tau_clock_gate u_gate_window (
    .clk        (clk),
    .enable     (shift | reset),
    .test_enable(scan_enable),
    .gated_clk  (window_clk)
  );

  // Shift in the newest phi row at the top
  always_ff @(posedge window_clk) begin
    for (int row = 0; row < WINDOW_ROWS - 1; row++)
      for (int column = 0; column < TILE_COLUMNS; column++)
        window_q[row][column] <= window_q[row + 1][column];
    for (int column = 0; column < TILE_COLUMNS; column++)
      window_q[WINDOW_ROWS - 1][column] <= row_data[column * TOWER_BITS +: TOWER_BITS];
  end

  assign window = window_q;

endmodule
