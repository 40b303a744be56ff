// Reset synchronizer

module tau_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  logic stage1_q;
  logic stage2_q;

  // Sample the pin through two flops
  always_ff @(posedge clk) begin
    stage1_q <= async_rst_n;
    stage2_q <= stage1_q;
  end

  assign rst_n = stage2_q;

endmodule
