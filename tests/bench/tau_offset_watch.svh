// Tile offset timing check

`timescale 1ns/1ps

module tau_offset_watch (
  input  logic   clk,
  input  logic   rst_n,
  input  logic   row_valid,
  input  logic   row_first,
  input  logic   row_parity,
  input  logic   offset_valid,
  input  logic   offset_parity,
  input  int     tile,
  output int     readouts,
  output longint worst_delay
);

  import tau_tb_pkg::*;

  localparam int OFFSET_ROW = 9;
  localparam int OFFSET_DELAY = 2;

  // Each parity's offsets count for a readout only when they come after the deadline of the last
  // readout of that parity, because until then the lanes are still using the old set.
  longint offset_cycle [2] = '{-1, -1};
  longint deadline [2] = '{-1, -1};
  longint previous_deadline [2] = '{-1, -1};
  bit waiting [2] = '{0, 0};
  int rows = 0;
  bit parity = 0;

  initial begin
    readouts = 0;
    worst_delay = -1000;
  end

  // Sample the pins at each edge as the tile's input flops do
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      offset_cycle = '{-1, -1};
      deadline = '{-1, -1};
      previous_deadline = '{-1, -1};
      waiting = '{0, 0};
      rows = 0;
    end else begin
      if (offset_valid === 1'b1) begin
        offset_cycle[offset_parity] = cycle;
      end

      // count the rows of the readout on the pins
      if (row_valid === 1'b1) begin
        if (row_first === 1'b1) begin
          rows = 1;
          parity = row_parity;
        end else if (rows > 0) begin
          rows++;
        end
        if (rows == OFFSET_ROW) begin
          if (waiting[parity]) begin
            fail($sformatf("tile %0d: ninth row of a readout of parity %0d before the last one had its offsets",
                           tile, parity));
          end
          waiting[parity] = 1;
          deadline[parity] = cycle + OFFSET_DELAY;
        end
      end

      // settle each readout once its offsets are in or its deadline has passed
      for (int p = 0; p < 2; p++) begin
        if (waiting[p] && offset_cycle[p] > previous_deadline[p] && offset_cycle[p] <= deadline[p]) begin
          if (offset_cycle[p] - deadline[p] + OFFSET_DELAY > worst_delay) begin
            worst_delay = offset_cycle[p] - deadline[p] + OFFSET_DELAY;
          end
          waiting[p] = 0;
          previous_deadline[p] = deadline[p];
          readouts++;
        end else if (waiting[p] && cycle >= deadline[p]) begin
          fail($sformatf("tile %0d: offsets of parity %0d not at the pins %0d cycles after the ninth row",
                         tile, p, OFFSET_DELAY));
          waiting[p] = 0;
          previous_deadline[p] = deadline[p];
          readouts++;
        end
      end
    end
  end

endmodule
