// Candidate merge

module tau_cand_merge
  import tau_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_enable,

  // list of the finished event
  input  logic                 handover_valid,
  input  logic [CAND_BITS-1:0] handover_list [LIST_DEPTH],

  // chain
  input  logic                 chain_in_valid,
  input  logic [CAND_BITS-1:0] chain_in_data,
  output logic                 chain_out_valid,
  output logic [CAND_BITS-1:0] chain_out_data
);

  // Register the west stream
  logic                 chain_in_valid_q;
  logic [CAND_BITS-1:0] chain_in_data_q;

  always_ff @(posedge clk) begin
    if (reset)
      chain_in_valid_q <= 1'b0;
    else
      chain_in_valid_q <= chain_in_valid;
  end

  always_ff @(posedge clk)
    chain_in_data_q <= chain_in_data;

  // Start once handed over and the west stream is present, then send 12 words
  logic       pending_q;
  logic       busy_q;
  logic [3:0] word_count_q;
  logic       active;

  assign active = busy_q | (pending_q & chain_in_valid_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_q <= 1'b0;
      busy_q <= 1'b0;
      word_count_q <= '0;
    end else begin
      pending_q <= handover_valid | (pending_q & !chain_in_valid_q);
      if (active) begin
        if (word_count_q == 4'(LIST_DEPTH - 1)) begin
          busy_q <= 1'b0;
          word_count_q <= '0;
        end else begin
          busy_q <= 1'b1;
          word_count_q <= word_count_q + 4'd1;
        end
      end
    end
  end

  // Compare the incoming word with every entry, ranking any candidate above padding, then by higher ET, lower phi and lower eta
  logic [CAND_BITS-1:0]  array_q [LIST_DEPTH];
  logic [RANK_BITS-1:0]  incoming_rank;
  logic [LIST_DEPTH-1:0] incoming_above;
  logic [CAND_BITS-1:0]  merged [LIST_DEPTH];

  assign incoming_rank = {chain_in_data_q[5:4] != 2'b00, chain_in_data_q[31:20], ~chain_in_data_q[19:13], ~chain_in_data_q[12:7]};

  for (genvar index = 0; index < LIST_DEPTH; index++) begin : g_compare
    logic [RANK_BITS-1:0] entry_rank;

    assign entry_rank = {array_q[index][5:4] != 2'b00, array_q[index][31:20], ~array_q[index][19:13], ~array_q[index][12:7]};
    assign incoming_above[index] = incoming_rank > entry_rank;
  end

  // Take the head and insert the incoming word in its place, or keep the array when the incoming word leads
  always_comb begin
    for (int index = 0; index < LIST_DEPTH - 1; index++) begin
      if (!incoming_above[index + 1])
        merged[index] = array_q[index + 1];
      else if (!incoming_above[index])
        merged[index] = chain_in_data_q;
      else
        merged[index] = array_q[index];
    end
    if (!incoming_above[LIST_DEPTH - 1])
      merged[LIST_DEPTH - 1] = chain_in_data_q;
    else
      merged[LIST_DEPTH - 1] = array_q[LIST_DEPTH - 1];
  end

  // Load the list, then merge
  logic array_clk;

  tau_clock_gate u_gate_merge (
    .clk        (clk),
    .enable     (handover_valid | active | reset),
    .test_enable(scan_enable),
    .gated_clk  (array_clk)
  );

  always_ff @(posedge array_clk) begin
    for (int index = 0; index < LIST_DEPTH; index++) begin
      if (handover_valid)
        array_q[index] <= handover_list[index];
      else
        array_q[index] <= merged[index];
    end
  end

  // Send the better of the head and the incoming word
  logic                 chain_out_valid_q;
  logic [CAND_BITS-1:0] chain_out_data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      chain_out_valid_q <= 1'b0;
      chain_out_data_q <= '0;
    end else begin
      chain_out_valid_q <= active;
      if (!active)
        chain_out_data_q <= '0;
      else if (incoming_above[0])
        chain_out_data_q <= chain_in_data_q;
      else
        chain_out_data_q <= array_q[0];
    end
  end

  assign chain_out_valid = chain_out_valid_q;
  assign chain_out_data = chain_out_data_q;

  // Note the first reset
  // The registers and the top's reset synchronizer start random, so the check
  // below waits for the first reset.
  logic reset_seen = 1'b0;

  always @(posedge clk)
    if (reset)
      reset_seen <= 1'b1;

  // A new list must not arrive while the previous one is merged
  always @(posedge clk)
    if (!reset && handover_valid)
      assert (!reset_seen || (!busy_q && !pending_q));

endmodule
