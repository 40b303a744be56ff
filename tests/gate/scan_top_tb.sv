// Top-level scan shift bench

`timescale 1ns/1ps

module scan_top_tb;

  localparam int CHAINS = 177;

  logic clk;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  wire cand_valid;
  wire cand_last;
  wire [31:0] cand_data;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire [1:0] s_axi_bresp;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

  function automatic string chain_clock(int chain);
    if (chain < 16) begin
      return "top, clk";
    end
    if (chain == 16) begin
      return "top, axi_clk";
    end
    return $sformatf("tile %0d chain %0d, clk", (chain - 17) / 20, (chain - 17) % 20);
  endfunction

  // Shift mode runs axi_clk at the shift period too, in phase with clk
  tau_top dut (
    .clk          (clk),
    .axi_clk      (clk),
    .rst_n        (1'b0),
    .axi_rst_n    (1'b0),
    .tower_valid  (1'b0),
    .tower_start  (1'b0),
    .tower_data   (320'd0),
    .cand_valid   (cand_valid),
    .cand_last    (cand_last),
    .cand_data    (cand_data),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr (12'd0),
    .s_axi_wvalid (1'b0),
    .s_axi_wready (s_axi_wready),
    .s_axi_wdata  (32'd0),
    .s_axi_wstrb  (4'd0),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (1'b0),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr (12'd0),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (1'b0),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .scan_enable  (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

`include "scan_shift.svh"

endmodule
