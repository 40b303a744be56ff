// Tile scan shift bench

`timescale 1ns/1ps

module scan_tile_tb;

  localparam int CHAINS = 20;

  logic clk;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  wire chain_out_valid;
  wire [31:0] chain_out_data;

  function automatic string chain_clock(int chain);
    return "clk";
  endfunction

  tau_tile dut (
    .clk                    (clk),
    .rst_n                  (1'b0),
    .tile_index             (3'd0),
    .row_valid              (1'b0),
    .row_first              (1'b0),
    .row_parity             (1'b0),
    .row_data               (160'd0),
    .offset_valid           (1'b0),
    .offset_parity          (1'b0),
    .offset_data            (96'd0),
    .config_valid           (1'b0),
    .config_parity          (1'b0),
    .config_seed_threshold  (10'd0),
    .config_cone_threshold_1(16'd0),
    .config_cone_threshold_2(16'd0),
    .config_iso_fraction    (8'd0),
    .chain_in_valid         (1'b0),
    .chain_in_data          (32'd0),
    .chain_out_valid        (chain_out_valid),
    .chain_out_data         (chain_out_data),
    .scan_enable            (1'b1),
    .scan_in                (scan_in),
    .scan_out               (scan_out)
  );

`include "scan_shift.svh"

endmodule
