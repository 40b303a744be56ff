// Candidate output

module tau_cand_out
  import tau_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // stream of the last tile
  input  logic                 chain_valid,
  input  logic [CAND_BITS-1:0] chain_data,

  // candidate pins
  output logic                 cand_valid,
  output logic                 cand_last,
  output logic [CAND_BITS-1:0] cand_data
);

  localparam int COUNT_BITS = 4;

  logic [COUNT_BITS-1:0] word_count_q;
  logic                  word_last;

  assign word_last = word_count_q == COUNT_BITS'(LIST_DEPTH - 1);

  // Count words to mark the twelfth
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count_q <= '0;
    end else if (chain_valid) begin
      word_count_q <= word_last ? '0 : word_count_q + 1'b1;
    end
  end

  // Register the stream at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      cand_last <= 1'b0;
      cand_data <= '0;
    end else begin
      cand_valid <= chain_valid;
      cand_last <= chain_valid && word_last;
      cand_data <= chain_data;
    end
  end

endmodule
