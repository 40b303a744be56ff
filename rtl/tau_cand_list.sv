// Candidate list

module tau_cand_list
  import tau_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_enable,
  input  logic [2:0]           tile_index,

  // lane results of one slot
  input  logic [LANES-1:0]     lane_valid,
  input  logic [ET_BITS-1:0]   lane_et [LANES],
  input  logic [LANES-1:0]     lane_isolated,
  input  logic [1:0]           lane_radius [LANES],
  input  logic [6:0]           result_phi,
  input  logic [SLOT_BITS-1:0] result_slot,
  input  logic                 result_final,

  // sorted list of the finished event
  output logic                 handover_valid,
  output logic [CAND_BITS-1:0] handover_list [LIST_DEPTH]
);

  // Form the candidate words
  logic [CAND_BITS-1:0] lane_word [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_word
    logic [2:0] column;

    assign column = 3'(LANES * result_slot) + 3'(lane);
    assign lane_word[lane] = {lane_et[lane], result_phi, tile_index, column, lane_isolated[lane], lane_radius[lane], 4'b0};
  end

  // Pick the lowest and the highest valid lane, since one slot holds at most two seeds
  logic [CAND_BITS-1:0] first_word;
  logic [CAND_BITS-1:0] second_word;
  logic                 first_valid;
  logic                 second_valid;
  logic                 second_leads;

  always_comb begin
    first_word = lane_word[LANES-1];
    for (int lane = LANES - 2; lane >= 0; lane--)
      if (lane_valid[lane])
        first_word = lane_word[lane];
  end

  always_comb begin
    second_word = lane_word[0];
    for (int lane = 1; lane < LANES; lane++)
      if (lane_valid[lane])
        second_word = lane_word[lane];
  end

  assign first_valid = |lane_valid;
  assign second_valid = (lane_valid & (lane_valid - LANES'(1))) != '0;

  // Order the pair by ET alone, because both share phi and the first has the lower eta
  assign second_leads = second_valid && second_word[31:20] > first_word[31:20];

  // Register the pair on its way south
  logic                 return_clk;
  logic [CAND_BITS-1:0] upper_q;
  logic [CAND_BITS-1:0] lower_q;
  logic                 upper_valid_q;
  logic                 lower_valid_q;
  logic                 final_q;

  tau_clock_gate u_gate_return (
    .clk        (clk),
    .enable     (first_valid | reset),
    .test_enable(scan_enable),
    .gated_clk  (return_clk)
  );

  always_ff @(posedge return_clk) begin
    upper_q <= second_leads ? second_word : first_word;
    lower_q <= second_leads ? first_word : second_word;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      upper_valid_q <= 1'b0;
      lower_valid_q <= 1'b0;
      final_q <= 1'b0;
    end else begin
      upper_valid_q <= first_valid;
      lower_valid_q <= second_valid;
      final_q <= result_final;
    end
  end

  // Compare the pair with every entry by ET alone. Words of an event arrive in increasing phi and eta, so an entry
  // of equal ET always ranks above a new word, and only padding needs a flag of its own.
  logic [CAND_BITS-1:0]  entry_q [LIST_DEPTH];
  logic [LIST_DEPTH-1:0] upper_above;
  logic [LIST_DEPTH-2:0] lower_above;

  for (genvar index = 0; index < LIST_DEPTH; index++) begin : g_compare
    logic entry_empty;

    assign entry_empty = entry_q[index][5:4] == 2'b00;
    assign upper_above[index] = upper_valid_q & (entry_empty | (upper_q[31:20] > entry_q[index][31:20]));
    if (index < LIST_DEPTH - 1) begin : g_lower
      assign lower_above[index] = lower_valid_q & (entry_empty | (lower_q[31:20] > entry_q[index][31:20]));
    end
  end

  // Insert the upper word, then the lower one, shifting the entries below them by one-hot selects
  logic [CAND_BITS-1:0] inserted [LIST_DEPTH];

  for (genvar index = 0; index < LIST_DEPTH; index++) begin : g_insert
    logic keep;
    logic take_upper;

    assign keep = !upper_above[index];

    if (index == 0) begin : g_head
      assign take_upper = upper_above[index];
      assign inserted[index] = ({CAND_BITS{keep}} & entry_q[index])
                             | ({CAND_BITS{take_upper}} & upper_q);
    end else begin : g_below
      logic shift_one;
      logic take_lower;

      assign take_upper = upper_above[index] & !upper_above[index - 1];
      assign shift_one = upper_above[index - 1] & !lower_above[index - 1];

      if (index == 1) begin : g_second
        assign take_lower = lower_above[index - 1];
        assign inserted[index] = ({CAND_BITS{keep}} & entry_q[index])
                               | ({CAND_BITS{take_upper}} & upper_q)
                               | ({CAND_BITS{shift_one}} & entry_q[index - 1])
                               | ({CAND_BITS{take_lower}} & lower_q);
      end else begin : g_rest
        logic shift_two;

        assign take_lower = lower_above[index - 1] & !lower_above[index - 2];
        assign shift_two = lower_above[index - 2];
        assign inserted[index] = ({CAND_BITS{keep}} & entry_q[index])
                               | ({CAND_BITS{take_upper}} & upper_q)
                               | ({CAND_BITS{shift_one}} & entry_q[index - 1])
                               | ({CAND_BITS{take_lower}} & lower_q)
                               | ({CAND_BITS{shift_two}} & entry_q[index - 2]);
      end
    end
  end

  // Hand over the finished list one cycle after its last insert, and empty it
  logic list_clk;
  logic handover_q;

  always_ff @(posedge clk) begin
    if (reset)
      handover_q <= 1'b0;
    else
      handover_q <= final_q;
  end

  tau_clock_gate u_gate_list (
    .clk        (clk),
    .enable     (upper_valid_q | handover_q | reset),
    .test_enable(scan_enable),
    .gated_clk  (list_clk)
  );

  always_ff @(posedge list_clk) begin
    if (reset || handover_q) begin
      for (int index = 0; index < LIST_DEPTH; index++)
        entry_q[index] <= '0;
    end else begin
      for (int index = 0; index < LIST_DEPTH; index++)
        entry_q[index] <= inserted[index];
    end
  end

  assign handover_valid = handover_q;
  assign handover_list = entry_q;

  // Note the first reset
  // The registers and the top's reset synchronizer start random, so the check
  // below waits for the first reset.
  logic reset_seen = 1'b0;

  always @(posedge clk)
    if (reset)
      reset_seen <= 1'b1;

  // The next event's first candidates come long after the hand-over
  always @(posedge clk)
    if (!reset && handover_q)
      assert (!reset_seen || !upper_valid_q);

  // Seeds are never adjacent in a row, so a slot gives at most two
  always @(posedge clk)
    if (!reset)
      assert ($countones(lane_valid) <= 2);

endmodule
