// Scan shift and chain measurement

  localparam int SHIFT_CYCLES = 360;
  localparam int MAX_LENGTH = 300;
  localparam real SHIFT_PERIOD_NS = 10.0;

  logic pattern [CHAINS][SHIFT_CYCLES];
  logic observed [CHAINS][SHIFT_CYCLES];
  int lengths [CHAINS];
  int flops_expected;
  int failures;

  // Run both clocks at the shift period, in phase
  initial begin
    clk = 1'b0;
    forever #(SHIFT_PERIOD_NS / 2) clk = ~clk;
  end

  // Fill each chain's pattern from its own xorshift generator
  function automatic void make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unsigned state = 32'h9e3779b9 ^ (chain * 32'h85ebca6b + 1);
      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[7];
      end
    end
  endfunction

  // Count mismatches of scan_out against scan_in delayed by a lag, with a fixed inversion
  function automatic int mismatches(int chain, int lag, bit invert);
    int count = 0;
    for (int cycle = MAX_LENGTH + 1; cycle < SHIFT_CYCLES; cycle++) begin
      if (observed[chain][cycle] !== (pattern[chain][cycle - lag] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  // Tell whether scan_out never moved while the chains were full
  function automatic bit stuck(int chain);
    for (int cycle = MAX_LENGTH + 1; cycle < SHIFT_CYCLES; cycle++) begin
      if (observed[chain][cycle] !== observed[chain][SHIFT_CYCLES - 1]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Find the lag at which the pattern appears, then check every cycle from there on
  function automatic int measure(int chain);
    int unknown = 0;
    int best_lag = -1;
    int best_count = SHIFT_CYCLES;
    bit best_invert = 1'b0;
    for (int cycle = MAX_LENGTH + 1; cycle < SHIFT_CYCLES; cycle++) begin
      // Icarus misreads $isunknown on an element of an unpacked array
      if (observed[chain][cycle] !== 1'b0 && observed[chain][cycle] !== 1'b1) begin
        unknown++;
      end
    end
    for (int lag = 0; lag <= MAX_LENGTH; lag++) begin
      for (int invert = 0; invert < 2; invert++) begin
        int count = mismatches(chain, lag, invert[0]);
        if (count < best_count) begin
          best_count = count;
          best_lag = lag;
          best_invert = invert[0];
        end
      end
    end

    if (best_count != 0 && stuck(chain)) begin
      $display("scan: chain %0d broken: scan_out holds %b", chain, observed[chain][SHIFT_CYCLES - 1]);
      return -1;
    end
    if (best_count != 0) begin
      $display("scan: chain %0d broken or over %0d flops: %0d unknown samples, nearest lag %0d with %0d of %0d bits wrong",
               chain, MAX_LENGTH, unknown, best_lag, best_count, SHIFT_CYCLES - MAX_LENGTH - 1);
      return -1;
    end
    if (best_lag == 0) begin
      $display("scan: chain %0d has length 0 (scan_in reaches scan_out without a flop)", chain);
      return -1;
    end
    if (best_invert != best_lag[0]) begin
      $display("scan: chain %0d length %0d with the wrong inversion (%0s, expected %0s)",
               chain, best_lag, best_invert ? "inverted" : "true", best_lag[0] ? "inverted" : "true");
      return -1;
    end
    for (int cycle = best_lag; cycle <= MAX_LENGTH; cycle++) begin
      if (observed[chain][cycle] !== (pattern[chain][cycle - best_lag] ^ best_invert)) begin
        $display("scan: chain %0d length %0d, but cycle %0d differs", chain, best_lag, cycle);
        return -1;
      end
    end
    return best_lag;
  endfunction

  initial begin
    int total;
    int shortest;
    int longest;
    total = 0;
    shortest = MAX_LENGTH + 1;
    longest = 0;
    failures = 0;
    make_patterns();
    if (!$value$plusargs("flops=%d", flops_expected)) begin
      flops_expected = -1;
    end
    scan_in = '0;
    $display("scan: shifting %0d cycles through %0d chains at %0.1f ns", SHIFT_CYCLES, CHAINS, SHIFT_PERIOD_NS);

    // Drive each bit after the falling edge and sample scan_out before the next rising edge
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
      if (cycle % 200 == 199) begin
        $display("scan: %0d cycles shifted", cycle + 1);
      end
    end

    // Measure and judge each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = measure(chain);
      if (lengths[chain] < 0) begin
        failures++;
      end else begin
        $display("scan: chain %0d length %0d (%0s)", chain, lengths[chain], chain_clock(chain));
        total += lengths[chain];
        shortest = (lengths[chain] < shortest) ? lengths[chain] : shortest;
        longest = (lengths[chain] > longest) ? lengths[chain] : longest;
      end
    end
    if (failures < CHAINS) begin
      $display("scan: %0d of %0d chains intact, lengths %0d to %0d, %0d flops on them",
               CHAINS - failures, CHAINS, shortest, longest, total);
    end else begin
      $display("scan: no chain intact");
    end
    $display("FIGURE scan_chain_max_length %0d", longest);

    // Every scan flop of the netlist must sit on a chain
    if (flops_expected >= 0 && failures == 0) begin
      if (total != flops_expected) begin
        $display("scan: the netlist has %0d flops, but the chains hold %0d", flops_expected, total);
        failures++;
      end else begin
        $display("scan: all %0d flops of the netlist are on the chains", flops_expected);
      end
    end
    if (failures == 0) begin
      $display("GATE PASS");
    end else begin
      $display("GATE FAIL");
    end
    $finish;
  end
