// Pileup median selector

module tau_median
  import tau_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_enable,

  // region sums of a band
  input  logic                                 band_valid,
  input  logic                                 band_last,
  input  logic                                 band_parity,
  input  logic [BAND_REGIONS*DENSITY_BITS-1:0] band_sums,

  // density of the finished event
  output logic                                 density_valid,
  output logic                                 density_parity,
  output logic [DENSITY_BITS-1:0]              density,

  // pileup offsets to the tiles
  output logic                                 offset_valid,
  output logic                                 offset_parity,
  output logic [OFFSETS*OFFSET_BITS-1:0]       offset_data
);

  localparam int PRODUCT_BITS = DENSITY_BITS + 6;
  localparam int POP_BITS = 3;

  // Queue bands in two banks
  logic [DENSITY_BITS-1:0] bank_head [2];
  logic [1:0]              bank_full_q;
  logic [1:0]              bank_last_q;
  logic [1:0]              bank_parity_q;
  logic [1:0]              bank_zero_q;
  logic                    write_bank_q;
  logic                    read_bank_q;
  logic [POP_BITS-1:0]     pop_count_q;
  logic                    pop;
  logic                    band_end;

  // Take an all-zero band as one insertion
  // A zero never changes the array, which starts each event at zero, so the band's other
  // seven pops would only delay the median (the flush band of a short event that ended on a
  // whole band is all zero).
  assign pop = bank_full_q[read_bank_q];
  assign band_end = pop_count_q == POP_BITS'(BAND_REGIONS - 1) || bank_zero_q[read_bank_q];

  for (genvar k = 0; k < 2; k++) begin : g_bank
    logic [DENSITY_BITS-1:0] entry_q [BAND_REGIONS];
    logic                    load;
    logic                    shift;
    logic                    bank_clk;

    assign load = band_valid && (write_bank_q == k);
    assign shift = pop && (read_bank_q == k);

    tau_clock_gate u_gate_bank (
      .clk        (clk),
      .enable     (load || shift || !rst_n),
      .test_enable(scan_enable),
      .gated_clk  (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      for (int r = 0; r < BAND_REGIONS; r++) begin
        if (load) begin
          entry_q[r] <= band_sums[DENSITY_BITS*r +: DENSITY_BITS];
        end else if (r < BAND_REGIONS - 1) begin
          entry_q[r] <= entry_q[r+1];
        end
      end
    end

    assign bank_head[k] = entry_q[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_full_q <= 2'b00;
      write_bank_q <= 1'b0;
      read_bank_q <= 1'b0;
      pop_count_q <= '0;
    end else begin
      if (band_valid) begin
        bank_full_q[write_bank_q] <= 1'b1;
        write_bank_q <= !write_bank_q;
      end

      if (pop) begin
        pop_count_q <= band_end ? '0 : pop_count_q + 1'b1;
        if (band_end) begin
          bank_full_q[read_bank_q] <= 1'b0;
          read_bank_q <= !read_bank_q;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (band_valid) begin
      bank_last_q[write_bank_q] <= band_last;
      bank_parity_q[write_bank_q] <= band_parity;
      bank_zero_q[write_bank_q] <= band_sums == '0;
    end
  end

  // Compare the next value with every entry of the array
  logic [DENSITY_BITS-1:0] array_q [REGIONS];
  logic [DENSITY_BITS-1:0] array_next [REGIONS];
  logic [DENSITY_BITS-1:0] next_value;
  logic [REGIONS:0]        at_least;
  logic                    at_least_value;
  logic [REGIONS:0]        select_next;
  logic [REGIONS:0]        select_q;
  logic                    insert_q;
  logic                    insert_last_q;
  logic                    insert_parity_q;
  logic [DENSITY_BITS-1:0] value_q;
  logic                    clear;

  assign next_value = bank_head[read_bank_q];
  assign clear = insert_q && insert_last_q;

  always_comb begin
    for (int i = 0; i < REGIONS; i++) begin
      at_least[i] = next_value >= array_q[i];
    end
    at_least[REGIONS] = 1'b0;
    at_least_value = next_value >= value_q;
  end

  // Compare against the array as the insertion in flight leaves it
  always_comb begin
    for (int i = 0; i < REGIONS; i++) begin
      if (clear) begin
        select_next[i] = 1'b1;
      end else if (!insert_q) begin
        select_next[i] = at_least[i];
      end else if (select_q[i+1]) begin
        select_next[i] = at_least[i+1];
      end else if (select_q[i]) begin
        select_next[i] = at_least_value;
      end else begin
        select_next[i] = at_least[i];
      end
    end
    select_next[REGIONS] = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_q <= 1'b0;
    end else begin
      insert_q <= pop;
    end
  end

  always_ff @(posedge clk) begin
    select_q <= select_next;
    value_q <= next_value;
    insert_last_q <= bank_last_q[read_bank_q] && band_end;
    insert_parity_q <= bank_parity_q[read_bank_q];
  end

  // Insert, dropping the smallest entry
  logic array_clk;

  always_comb begin
    for (int i = 0; i < REGIONS; i++) begin
      if (select_q[i+1]) begin
        array_next[i] = array_q[i+1];
      end else if (select_q[i]) begin
        array_next[i] = value_q;
      end else begin
        array_next[i] = array_q[i];
      end
    end
  end

  tau_clock_gate u_gate_array (
    .clk        (clk),
    .enable     (insert_q || !rst_n),
    .test_enable(scan_enable),
    .gated_clk  (array_clk)
  );

  // Clear the array with the event's last insertion
  always_ff @(posedge array_clk) begin
    for (int i = 0; i < REGIONS; i++) begin
      if (!rst_n || clear) begin
        array_q[i] <= '0;
      end else begin
        array_q[i] <= array_next[i];
      end
    end
  end

  assign density_valid = clear;
  assign density_parity = insert_parity_q;
  assign density = array_next[MEDIAN_RANK];

  // Form the offsets as two partial products, then round up
  localparam int AREA [OFFSETS] = '{5, 13, 29, 44, 36, 20};

  logic [PRODUCT_BITS-1:0] partial_a [OFFSETS];
  logic [PRODUCT_BITS-1:0] partial_b [OFFSETS];
  logic [PRODUCT_BITS-1:0] partial_a_q [OFFSETS];
  logic [PRODUCT_BITS-1:0] partial_b_q [OFFSETS];
  logic                    product_valid_q;
  logic                    product_parity_q;
  logic                    product_clk;

  always_comb begin
    for (int k = 0; k < OFFSETS; k++) begin
      partial_a[k] = '0;
      partial_b[k] = '0;
      for (int bit_index = 5; bit_index >= 0; bit_index--) begin
        if (AREA[k][bit_index]) begin
          if (bit_index >= 2) begin
            partial_a[k] = partial_a[k] + (PRODUCT_BITS'(density) << bit_index);
          end else begin
            partial_b[k] = partial_b[k] + (PRODUCT_BITS'(density) << bit_index);
          end
        end
      end
    end
  end

  tau_clock_gate u_gate_product (
    .clk        (clk),
    .enable     (clear || !rst_n),
    .test_enable(scan_enable),
    .gated_clk  (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int k = 0; k < OFFSETS; k++) begin
      partial_a_q[k] <= partial_a[k];
      partial_b_q[k] <= partial_b[k];
    end
    product_parity_q <= insert_parity_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid_q <= 1'b0;
      offset_valid <= 1'b0;
    end else begin
      product_valid_q <= clear;
      offset_valid <= product_valid_q;
    end
  end

  logic offset_clk;

  tau_clock_gate u_gate_offset (
    .clk        (clk),
    .enable     (product_valid_q || !rst_n),
    .test_enable(scan_enable),
    .gated_clk  (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    for (int k = 0; k < OFFSETS; k++) begin
      offset_data[OFFSET_BITS*k +: OFFSET_BITS] <= OFFSET_BITS'((partial_a_q[k] + partial_b_q[k] + PRODUCT_BITS'(63)) >> 6);
    end
    offset_parity <= product_parity_q;
  end

endmodule
