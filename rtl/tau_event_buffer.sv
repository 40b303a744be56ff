// Event buffer

module tau_event_buffer
  import tau_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_enable,

  // row writes
  input  logic                      row_write_valid,
  input  logic [SRAM_ADDR_BITS-1:0] row_write_address,
  input  logic [ROW_BITS-1:0]       row_write_data,

  // event framing
  input  logic                      event_opened,
  input  logic                      open_parity,
  input  logic                      event_closed,
  input  logic                      close_parity,
  input  logic [ROW_INDEX_BITS-1:0] close_rows,

  // density selected by the median
  input  logic                      density_valid,
  input  logic                      density_parity,

  // readout
  output logic                      readout_start,
  output logic                      readout_parity,
  output logic                      readout_busy,
  output logic                      read_valid,
  output logic                      read_first,
  output logic                      read_parity,
  output logic                      read_zero,
  output logic [ROW_BITS-1:0]       read_data
);

  localparam int LAST_INDEX = READOUT_ROWS - 1;
  localparam int FIRST_PHI = PHI_ROWS - WRAP_ROWS;
  localparam int SEED_INDEX = 2 * WRAP_ROWS;
  localparam bit READ_GAP = ROW_STEP > 2;

  // Alternate write and read slots
  logic write_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot_q <= 1'b0;
    end else begin
      write_slot_q <= !write_slot_q;
    end
  end

  // Queue rows for the write slots
  logic                      head_valid_q;
  logic [SRAM_ADDR_BITS-1:0] head_address_q;
  logic [ROW_BITS-1:0]       head_data_q;
  logic                      tail_valid_q;
  logic [SRAM_ADDR_BITS-1:0] tail_address_q;
  logic [ROW_BITS-1:0]       tail_data_q;
  logic                      sram_enable_q;
  logic                      sram_write_q;
  logic [SRAM_ADDR_BITS-1:0] sram_address_q;

  logic                      head_free;
  logic                      head_load;
  logic                      head_valid_next;
  logic [SRAM_ADDR_BITS-1:0] head_address_next;
  logic                      tail_load;
  logic                      head_clk;
  logic                      tail_clk;

  assign head_free = !head_valid_q || sram_write_q;
  assign head_load = head_free && (tail_valid_q || row_write_valid);
  assign head_valid_next = head_free ? (tail_valid_q || row_write_valid) : 1'b1;
  assign head_address_next = !head_free ? head_address_q : tail_valid_q ? tail_address_q : row_write_address;
  assign tail_load = row_write_valid && (tail_valid_q || !head_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      tail_valid_q <= 1'b0;
    end else begin
      head_valid_q <= head_valid_next;
      tail_valid_q <= tail_load || (tail_valid_q && !head_free);
    end
  end

  tau_clock_gate u_gate_head (
    .clk        (clk),
    .enable     (head_load || !rst_n),
    .test_enable(scan_enable),
    .gated_clk  (head_clk)
  );

  tau_clock_gate u_gate_tail (
    .clk        (clk),
    .enable     (tail_load || !rst_n),
    .test_enable(scan_enable),
    .gated_clk  (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head_address_q <= head_address_next;
    head_data_q <= tail_valid_q ? tail_data_q : row_write_data;
  end

  always_ff @(posedge tail_clk) begin
    tail_address_q <= row_write_address;
    tail_data_q <= row_write_data;
  end

  // Track each half of the buffer
  logic [1:0]                pending_q;
  logic [1:0]                closed_q;
  logic [1:0]                density_ready_q;
  logic [ROW_INDEX_BITS-1:0] written_q [2];
  logic [ROW_INDEX_BITS-1:0] final_rows_q [2];
  logic                      write_issue;

  assign write_issue = write_slot_q && head_valid_next;

  // Pick the next readout row
  logic                      active_q;
  logic [ROW_INDEX_BITS-1:0] index_q;
  logic                      parity_q;
  logic                      next_parity_q;
  logic                      gap_q;

  logic                      start;
  logic                      current_parity;
  logic [ROW_INDEX_BITS-1:0] current_index;
  logic [ROW_INDEX_BITS-1:0] phi;
  logic                      in_sram;
  logic                      zero_row;
  logic                      offsets_ready;
  logic                      issue;

  assign start = !write_slot_q && !active_q && !gap_q && pending_q[next_parity_q] && (in_sram || zero_row);
  assign current_parity = active_q ? parity_q : next_parity_q;
  assign current_index = active_q ? index_q : '0;

  always_comb begin
    if (current_index < ROW_INDEX_BITS'(WRAP_ROWS)) begin
      phi = current_index + ROW_INDEX_BITS'(FIRST_PHI);
    end else if (current_index < ROW_INDEX_BITS'(PHI_ROWS + WRAP_ROWS)) begin
      phi = current_index - ROW_INDEX_BITS'(WRAP_ROWS);
    end else begin
      phi = current_index - ROW_INDEX_BITS'(PHI_ROWS + WRAP_ROWS);
    end
  end

  // Hold the first seed row until the event's density is selected
  // The offsets reach the tiles' pins 2 cycles after the density and the ninth row 3 cycles
  // after its read, so the offsets arrive at least 2 cycles ahead of that row.
  assign in_sram = phi < written_q[current_parity];
  assign zero_row = closed_q[current_parity] && phi >= final_rows_q[current_parity];
  assign offsets_ready = current_index < ROW_INDEX_BITS'(SEED_INDEX) || density_ready_q[current_parity];
  assign issue = !write_slot_q && (active_q || start) && !gap_q && offsets_ready && (in_sram || zero_row);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 2'b00;
      closed_q <= 2'b00;
      density_ready_q <= 2'b00;
      written_q[0] <= '0;
      written_q[1] <= '0;
      active_q <= 1'b0;
      index_q <= '0;
      parity_q <= 1'b0;
      next_parity_q <= 1'b0;
      gap_q <= 1'b0;
      readout_start <= 1'b0;
    end else begin
      if (write_issue) begin
        written_q[head_address_next[SRAM_ADDR_BITS-1]] <= written_q[head_address_next[SRAM_ADDR_BITS-1]] + 1'b1;
      end

      if (event_closed) begin
        closed_q[close_parity] <= 1'b1;
      end

      if (density_valid) begin
        density_ready_q[density_parity] <= 1'b1;
      end

      if (start) begin
        pending_q[next_parity_q] <= 1'b0;
        parity_q <= next_parity_q;
        next_parity_q <= !next_parity_q;
      end

      if (event_opened) begin
        pending_q[open_parity] <= 1'b1;
        closed_q[open_parity] <= 1'b0;
        density_ready_q[open_parity] <= 1'b0;
        written_q[open_parity] <= '0;
      end

      if (issue) begin
        active_q <= current_index != ROW_INDEX_BITS'(LAST_INDEX);
        index_q <= (current_index == ROW_INDEX_BITS'(LAST_INDEX)) ? '0 : current_index + 1'b1;
      end else if (start) begin
        active_q <= 1'b1;
      end

      if (!write_slot_q) begin
        gap_q <= READ_GAP && issue;
      end

      readout_start <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (event_closed) begin
      final_rows_q[close_parity] <= close_rows;
    end
  end

  assign readout_parity = parity_q;
  assign readout_busy = active_q;

  // Drive the SRAM port, a write in write slots and a read in read slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_enable_q <= 1'b0;
      sram_write_q <= 1'b0;
    end else begin
      sram_enable_q <= write_slot_q ? head_valid_next : issue && in_sram;
      sram_write_q <= write_issue;
    end
  end

  always_ff @(posedge clk) begin
    sram_address_q <= write_slot_q ? head_address_next : {current_parity, phi};
  end

  for (genvar k = 0; k < SRAMS; k++) begin : g_sram
    tau_sram_256x128 u_sram (
      .clk         (clk),
      .chip_enable (sram_enable_q),
      .write_enable(sram_write_q),
      .address     (sram_address_q),
      .write_data  (head_data_q[SRAM_BITS*k +: SRAM_BITS]),
      .read_data   (read_data[SRAM_BITS*k +: SRAM_BITS])
    );
  end

  // Carry the row's tags alongside the SRAM read
  logic issue_valid_q;
  logic issue_first_q;
  logic issue_parity_q;
  logic issue_zero_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid_q <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      issue_valid_q <= issue;
      read_valid <= issue_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    issue_first_q <= current_index == '0;
    issue_parity_q <= current_parity;
    issue_zero_q <= !in_sram;
    read_first <= issue_first_q;
    read_parity <= issue_parity_q;
    read_zero <= issue_zero_q;
  end

endmodule
