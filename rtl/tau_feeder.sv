// Tower feeder

module tau_feeder
  import tau_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_enable,

  // tower stream
  input  logic                         tower_valid,
  input  logic                         tower_start,
  input  logic [BEAT_BITS-1:0]         tower_data,

  // configuration
  input  logic                         enable,

  // row writes
  output logic                         row_write_valid,
  output logic [SRAM_ADDR_BITS-1:0]    row_write_address,
  output logic [ROW_BITS-1:0]          row_write_data,

  // event framing
  output logic                         event_opened,
  output logic                         event_closed,
  output logic                         event_short,
  output logic                         event_long,
  output logic                         event_early,
  output logic                         open_parity,
  output logic                         close_parity,
  output logic [ROW_INDEX_BITS-1:0]    close_rows,
  output logic                         event_open,

  // region sums of a band
  output logic                         band_valid,
  output logic                         band_last,
  output logic                         band_parity,
  output logic [BAND_REGIONS*DENSITY_BITS-1:0] band_sums
);

  localparam int QUAD_BITS = TOWER_BITS + 2;
  localparam int BEAT_BLOCKS = BEAT_TOWERS / REGION_TOWERS;
  localparam int BEAT_WINDOW = 168;
  localparam int SPACING_BITS = 9;

  // Register the tower pins
  logic                 tower_valid_q;
  logic                 tower_start_q;
  logic [BEAT_BITS-1:0] tower_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tower_valid_q <= 1'b0;
      tower_start_q <= 1'b0;
    end else begin
      tower_valid_q <= tower_valid;
      tower_start_q <= tower_start;
    end
  end

  // Keep the data register ungated, so the pins see only flop inputs
  always_ff @(posedge clk) begin
    tower_data_q <= tower_data;
  end

  // Copy ENABLE into the core domain beside the framing logic
  // The AXI register sits in the north strip, and its wire down to the feeder
  // leaves no time for the framing logic in the same cycle.
  logic enable_q;

  always_ff @(posedge clk) begin
    enable_q <= enable;
  end

  // Space the accepted starts
  // A start that comes less than START_SPACING cycles after the last accepted start is taken as a
  // bit error on tower_start, and its beat is framed as a beat without a start. The compare is
  // registered like the time-out, and the first start after reset always counts as spaced.
  logic [SPACING_BITS-1:0] spacing_q;
  logic                    spaced_q;
  logic                    start;

  assign start = tower_valid_q && tower_start_q && spaced_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spacing_q <= '0;
      spaced_q <= 1'b1;
    end else begin
      if (start) begin
        spacing_q <= SPACING_BITS'(1);
      end else if (!spaced_q) begin
        spacing_q <= spacing_q + 1'b1;
      end

      if (start) begin
        spaced_q <= 1'b0;
      end else if (spacing_q == SPACING_BITS'(START_SPACING - 1)) begin
        spaced_q <= 1'b1;
      end
    end
  end

  // Frame events
  logic       open_q;
  logic       full_q;
  logic       long_seen_q;
  logic       parity_q;
  logic [7:0] count_q;
  logic [7:0] age_q;
  logic       timeout_q;

  logic       plain_beat;
  logic       open_new;
  logic       close_short;
  logic       event_beat;
  logic [7:0] beat_index;
  logic       last_beat;
  logic       long_beat;

  assign plain_beat = tower_valid_q && !start;
  assign open_new = start && enable_q;
  assign close_short = (start || timeout_q) && open_q;
  assign event_beat = open_new || (plain_beat && open_q && !timeout_q);
  assign beat_index = open_new ? 8'd0 : count_q;
  assign last_beat = event_beat && (beat_index == 8'(BEATS_PER_EVENT - 1));
  assign long_beat = plain_beat && !open_q && full_q && !long_seen_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      full_q <= 1'b0;
      long_seen_q <= 1'b0;
      parity_q <= 1'b1;
      count_q <= 8'd0;
    end else begin
      if (start) begin
        open_q <= enable_q;
      end else if (last_beat || timeout_q) begin
        open_q <= 1'b0;
      end

      if (start) begin
        full_q <= 1'b0;
      end else if (last_beat) begin
        full_q <= 1'b1;
      end

      if (start || last_beat) begin
        long_seen_q <= 1'b0;
      end else if (long_beat) begin
        long_seen_q <= 1'b1;
      end

      if (open_new) begin
        parity_q <= !parity_q;
      end

      if (event_beat) begin
        count_q <= beat_index + 8'd1;
      end
    end
  end

  // Time out a short event
  // The age counts cycles from the first beat. The compare is registered, so the close comes from a
  // flop one cycle after the window's last beat. A start in the cycle of the compare holds it off,
  // because that start opens a fresh window.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_q <= 8'd0;
      timeout_q <= 1'b0;
    end else begin
      if (open_new) begin
        age_q <= 8'd1;
      end else if (open_q) begin
        age_q <= age_q + 8'd1;
      end

      timeout_q <= !start && age_q == 8'(BEAT_WINDOW - 1);
    end
  end

  assign event_opened = open_new;
  assign open_parity = !parity_q;
  assign event_closed = close_short || last_beat;
  assign event_short = close_short;
  assign event_long = long_beat;
  assign event_early = tower_valid_q && tower_start_q && !spaced_q;
  assign close_parity = parity_q;
  assign close_rows = last_beat ? ROW_INDEX_BITS'(PHI_ROWS) : count_q[ROW_INDEX_BITS:1] + ROW_INDEX_BITS'(count_q[0]);
  assign event_open = open_q;

  // Hold the even half of a row
  logic [BEAT_BITS-1:0] half_q;
  logic                 half_clk;
  logic                 half_load;

  assign half_load = event_beat && !beat_index[0];

  tau_clock_gate u_gate_half (
    .clk        (clk),
    .enable     (half_load || !rst_n),
    .test_enable(scan_enable),
    .gated_clk  (half_clk)
  );

  always_ff @(posedge half_clk) begin
    half_q <= tower_data_q;
  end

  // Complete a row, or pad the half row of a short event with zeros
  logic row_odd;

  assign row_odd = event_beat && beat_index[0];
  assign row_write_valid = row_odd || (close_short && count_q[0]);
  assign row_write_address = row_odd ? {parity_q, beat_index[ROW_INDEX_BITS:1]} : {parity_q, count_q[ROW_INDEX_BITS:1]};
  assign row_write_data = {row_odd ? tower_data_q : BEAT_BITS'(0), half_q};

  // Add quarter blocks of four towers
  logic [QUAD_BITS-1:0] quad_sum [2*BEAT_BLOCKS];
  logic [QUAD_BITS-1:0] quad_q [2*BEAT_BLOCKS];
  logic                 quad_clk;

  always_comb begin
    for (int q = 0; q < 2 * BEAT_BLOCKS; q++) begin
      quad_sum[q] = '0;
      for (int k = 0; k < 4; k++) begin
        quad_sum[q] = quad_sum[q] + QUAD_BITS'(tower_data_q[TOWER_BITS*(4*q+k) +: TOWER_BITS]);
      end
    end
  end

  tau_clock_gate u_gate_quad (
    .clk        (clk),
    .enable     (event_beat || !rst_n),
    .test_enable(scan_enable),
    .gated_clk  (quad_clk)
  );

  always_ff @(posedge quad_clk) begin
    for (int q = 0; q < 2 * BEAT_BLOCKS; q++) begin
      quad_q[q] <= quad_sum[q];
    end
  end

  // Carry the beat's place in its band, and any flush of a short event
  logic       sum_valid_q;
  logic       sum_odd_q;
  logic       sum_band_first_q;
  logic       sum_band_end_q;
  logic       sum_event_end_q;
  logic       sum_parity_q;
  logic       flush_q;
  logic       flush_even_q;
  logic       flush_odd_q;
  logic       flush_parity_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid_q <= 1'b0;
      flush_q <= 1'b0;
    end else begin
      sum_valid_q <= event_beat;
      flush_q <= close_short;
    end
  end

  always_ff @(posedge clk) begin
    sum_odd_q <= beat_index[0];
    sum_band_first_q <= beat_index[3:1] == 3'd0;
    sum_band_end_q <= beat_index[3:0] == 4'd15;
    sum_event_end_q <= last_beat;
    sum_parity_q <= open_new ? !parity_q : parity_q;
    flush_even_q <= count_q[3:0] != 4'd0;
    flush_odd_q <= count_q[3:1] != 3'd0;
    flush_parity_q <= parity_q;
  end

  // Accumulate the region sums of the band
  logic [DENSITY_BITS-1:0] region_even_q [BEAT_BLOCKS];
  logic [DENSITY_BITS-1:0] region_odd_q [BEAT_BLOCKS];
  logic [DENSITY_BITS-1:0] region_next [BEAT_BLOCKS];
  logic                    region_even_clk;
  logic                    region_odd_clk;

  always_comb begin
    for (int b = 0; b < BEAT_BLOCKS; b++) begin
      region_next[b] = (sum_band_first_q ? DENSITY_BITS'(0) : sum_odd_q ? region_odd_q[b] : region_even_q[b])
                     + DENSITY_BITS'(quad_q[2*b]) + DENSITY_BITS'(quad_q[2*b+1]);
    end
  end

  tau_clock_gate u_gate_region_even (
    .clk        (clk),
    .enable     ((sum_valid_q && !sum_odd_q) || !rst_n),
    .test_enable(scan_enable),
    .gated_clk  (region_even_clk)
  );

  tau_clock_gate u_gate_region_odd (
    .clk        (clk),
    .enable     ((sum_valid_q && sum_odd_q) || !rst_n),
    .test_enable(scan_enable),
    .gated_clk  (region_odd_clk)
  );

  always_ff @(posedge region_even_clk) begin
    for (int b = 0; b < BEAT_BLOCKS; b++) begin
      region_even_q[b] <= region_next[b];
    end
  end

  always_ff @(posedge region_odd_clk) begin
    for (int b = 0; b < BEAT_BLOCKS; b++) begin
      region_odd_q[b] <= region_next[b];
    end
  end

  // Hand a finished band, or the partial band of a short event, to the median
  logic band_done;

  assign band_done = sum_valid_q && sum_band_end_q;
  assign band_valid = band_done || flush_q;
  assign band_last = flush_q || sum_event_end_q;
  assign band_parity = flush_q ? flush_parity_q : sum_parity_q;

  always_comb begin
    for (int b = 0; b < BEAT_BLOCKS; b++) begin
      band_sums[DENSITY_BITS*b +: DENSITY_BITS] = region_even_q[b];
      band_sums[DENSITY_BITS*(BEAT_BLOCKS+b) +: DENSITY_BITS] = region_next[b];
      if (flush_q) begin
        band_sums[DENSITY_BITS*b +: DENSITY_BITS] = flush_even_q ? region_even_q[b] : DENSITY_BITS'(0);
        band_sums[DENSITY_BITS*(BEAT_BLOCKS+b) +: DENSITY_BITS] = flush_odd_q ? region_odd_q[b] : DENSITY_BITS'(0);
      end
    end
  end

endmodule
