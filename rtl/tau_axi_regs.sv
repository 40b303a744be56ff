// AXI4-Lite registers

module tau_axi_regs
  import tau_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           axi_clk,
  input  logic                           axi_rst_n,
  input  logic                           scan_enable,

  // AXI4-Lite slave
  input  logic                           s_axi_awvalid,
  output logic                           s_axi_awready,
  input  logic [AXI_ADDR_BITS-1:0]       s_axi_awaddr,
  input  logic                           s_axi_wvalid,
  output logic                           s_axi_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [AXI_DATA_BITS-1:0]       s_axi_wdata,
  input  logic [AXI_DATA_BITS/8-1:0]     s_axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                           s_axi_bvalid,
  input  logic                           s_axi_bready,
  output logic [1:0]                     s_axi_bresp,
  input  logic                           s_axi_arvalid,
  output logic                           s_axi_arready,
  input  logic [AXI_ADDR_BITS-1:0]       s_axi_araddr,
  output logic                           s_axi_rvalid,
  input  logic                           s_axi_rready,
  output logic [AXI_DATA_BITS-1:0]       s_axi_rdata,
  output logic [1:0]                     s_axi_rresp,

  // core status
  input  logic                           event_open,
  input  logic                           event_closed,
  input  logic                           event_short,
  input  logic                           event_long,
  input  logic                           event_early,
  input  logic                           readout_busy,
  input  logic                           density_valid,
  input  logic [DENSITY_BITS-1:0]        density,

  // configuration of each readout
  input  logic                           readout_start,
  input  logic                           readout_parity,
  output logic                           enable,
  output logic                           config_valid,
  output logic                           config_parity,
  output logic [TOWER_BITS-1:0]          config_seed_threshold,
  output logic [CONE_THRESHOLD_BITS-1:0] config_cone_threshold_1,
  output logic [CONE_THRESHOLD_BITS-1:0] config_cone_threshold_2,
  output logic [FRACTION_BITS-1:0]       config_iso_fraction
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam int REG_ID = 0;
  localparam int REG_CONTROL = 1;
  localparam int REG_SEED_THRESHOLD = 2;
  localparam int REG_CONE_THRESHOLD_1 = 3;
  localparam int REG_CONE_THRESHOLD_2 = 4;
  localparam int REG_ISO_FRACTION = 5;
  localparam int REG_STATUS = 6;
  localparam int REG_ERROR = 7;
  localparam int REG_EVENT_COUNT = 8;
  localparam int REG_LAST_DENSITY = 9;
  localparam int REG_COMMIT = 10;

  localparam logic [31:0] ID_VALUE = 32'h5441_5501;

  // Keep only the written bytes that hold register fields
  localparam int WRITE_BITS = 16;

  // Register the AXI inputs
  logic                         awvalid_q;
  logic [AXI_ADDR_BITS-1:0]     awaddr_q;
  logic                         wvalid_q;
  logic [WRITE_BITS-1:0]        wdata_q;
  logic [WRITE_BITS/8-1:0]      wstrb_q;
  logic                         arvalid_q;
  logic [AXI_ADDR_BITS-1:0]     araddr_q;

  always_ff @(posedge axi_clk) begin
    awvalid_q <= s_axi_awvalid;
    awaddr_q <= s_axi_awaddr;
    wvalid_q <= s_axi_wvalid;
    wdata_q <= s_axi_wdata[WRITE_BITS-1:0];
    wstrb_q <= s_axi_wstrb[WRITE_BITS/8-1:0];
    arvalid_q <= s_axi_arvalid;
    araddr_q <= s_axi_araddr;
  end

  // Decode the addresses
  logic       write_known;
  logic [3:0] write_register;
  logic       read_known;
  logic [3:0] read_register;

  assign write_register = awaddr_q[5:2];
  assign write_known = awaddr_q[1:0] == 2'b00 && awaddr_q[AXI_ADDR_BITS-1:6] == '0 && write_register <= 4'(REG_COMMIT);
  assign read_register = araddr_q[5:2];
  assign read_known = araddr_q[1:0] == 2'b00 && araddr_q[AXI_ADDR_BITS-1:6] == '0 && read_register <= 4'(REG_COMMIT);

  // Accept a write once both channels are valid and the last response is taken
  // The transfer itself needs both valids at the ready edge, since a master drops them
  // without a handshake when the AXI reset asserts.
  logic write_ready_q;
  logic write_accept;
  logic write_core;
  logic write_done;

  assign write_accept = write_ready_q && s_axi_awvalid && s_axi_wvalid;

  // Refuse writes to the core's registers while the core reset is active
  assign write_core = write_register == 4'(REG_ERROR) || write_register == 4'(REG_COMMIT);
  assign write_done = write_known && !(write_core && !rst_n);

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      write_ready_q <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else begin
      write_ready_q <= !write_ready_q && awvalid_q && wvalid_q && !s_axi_bvalid;
      s_axi_bvalid <= write_accept || (s_axi_bvalid && !s_axi_bready);
      if (write_accept) begin
        s_axi_bresp <= write_done ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  assign s_axi_awready = write_ready_q;
  assign s_axi_wready = write_ready_q;

  // Write the staging registers byte by byte
  logic                           control_enable_q;
  logic [TOWER_BITS-1:0]          seed_threshold_q;
  logic [CONE_THRESHOLD_BITS-1:0] cone_threshold_1_q;
  logic [CONE_THRESHOLD_BITS-1:0] cone_threshold_2_q;
  logic [FRACTION_BITS-1:0]       iso_fraction_q;
  logic                           clear_toggle_q;
  logic [2:0]                     clear_bits_q;
  logic                           commit_q;
  logic [WRITE_BITS-1:0]          byte_mask;
  logic                           write_hit [REG_COMMIT+1];

  always_comb begin
    for (int b = 0; b < WRITE_BITS / 8; b++) begin
      byte_mask[8*b +: 8] = {8{wstrb_q[b]}};
    end
    for (int r = 0; r <= REG_COMMIT; r++) begin
      write_hit[r] = write_accept && write_done && write_register == 4'(r);
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      control_enable_q <= 1'b1;
      seed_threshold_q <= TOWER_BITS'(8);
      cone_threshold_1_q <= CONE_THRESHOLD_BITS'(200);
      cone_threshold_2_q <= CONE_THRESHOLD_BITS'(400);
      iso_fraction_q <= FRACTION_BITS'(8'h33);
      clear_toggle_q <= 1'b0;
      clear_bits_q <= 3'b000;
      commit_q <= 1'b0;
    end else begin
      if (write_hit[REG_CONTROL] && wstrb_q[0]) begin
        control_enable_q <= wdata_q[0];
      end
      if (write_hit[REG_SEED_THRESHOLD]) begin
        seed_threshold_q <= (seed_threshold_q & ~byte_mask[TOWER_BITS-1:0]) | (wdata_q[TOWER_BITS-1:0] & byte_mask[TOWER_BITS-1:0]);
      end
      if (write_hit[REG_CONE_THRESHOLD_1]) begin
        cone_threshold_1_q <= (cone_threshold_1_q & ~byte_mask[CONE_THRESHOLD_BITS-1:0]) | (wdata_q[CONE_THRESHOLD_BITS-1:0] & byte_mask[CONE_THRESHOLD_BITS-1:0]);
      end
      if (write_hit[REG_CONE_THRESHOLD_2]) begin
        cone_threshold_2_q <= (cone_threshold_2_q & ~byte_mask[CONE_THRESHOLD_BITS-1:0]) | (wdata_q[CONE_THRESHOLD_BITS-1:0] & byte_mask[CONE_THRESHOLD_BITS-1:0]);
      end
      if (write_hit[REG_ISO_FRACTION] && wstrb_q[0]) begin
        iso_fraction_q <= wdata_q[FRACTION_BITS-1:0];
      end
      if (write_hit[REG_ERROR] && wstrb_q[0]) begin
        clear_toggle_q <= !clear_toggle_q;
        clear_bits_q <= wdata_q[2:0];
      end
      commit_q <= write_hit[REG_COMMIT] && wstrb_q[0] && wdata_q[0];
    end
  end

  assign enable = control_enable_q;

  // Keep the status in the core domain
  logic                     clear_seen_q;
  logic                     clear_pulse;
  logic [2:0]               error_q;
  logic [7:0]               short_count_q;
  logic [7:0]               long_count_q;
  logic [7:0]               early_count_q;
  logic [31:0]              event_count_q;
  logic [DENSITY_BITS-1:0]  last_density_q;

  // Register the event pulses, which come from the feeder at the far end of the die
  logic event_closed_q;
  logic event_short_q;
  logic event_long_q;
  logic event_early_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_closed_q <= 1'b0;
      event_short_q <= 1'b0;
      event_long_q <= 1'b0;
      event_early_q <= 1'b0;
    end else begin
      event_closed_q <= event_closed;
      event_short_q <= event_short;
      event_long_q <= event_long;
      event_early_q <= event_early;
    end
  end

  // Turn each toggle into one core-cycle clear, so a set in the next cycle is kept
  assign clear_pulse = clear_toggle_q != clear_seen_q;

  always_ff @(posedge clk) begin
    clear_seen_q <= clear_toggle_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_q <= 3'b000;
      short_count_q <= '0;
      long_count_q <= '0;
      early_count_q <= '0;
      event_count_q <= '0;
      last_density_q <= '0;
    end else begin
      error_q[0] <= event_short_q || (error_q[0] && !(clear_pulse && clear_bits_q[0]));
      error_q[1] <= event_long_q || (error_q[1] && !(clear_pulse && clear_bits_q[1]));
      error_q[2] <= event_early_q || (error_q[2] && !(clear_pulse && clear_bits_q[2]));
      if (event_short_q && short_count_q != 8'hff) begin
        short_count_q <= short_count_q + 1'b1;
      end
      if (event_long_q && long_count_q != 8'hff) begin
        long_count_q <= long_count_q + 1'b1;
      end
      if (event_early_q && early_count_q != 8'hff) begin
        early_count_q <= early_count_q + 1'b1;
      end
      if (event_closed_q) begin
        event_count_q <= event_count_q + 1'b1;
      end
      if (density_valid) begin
        last_density_q <= density;
      end
    end
  end

  // Read one register when the previous data is taken
  logic                     read_ready_q;
  logic                     read_accept;
  logic [AXI_DATA_BITS-1:0] read_value;

  assign read_accept = read_ready_q && s_axi_arvalid;

  always_comb begin
    read_value = '0;
    case (read_register)
      4'(REG_ID):               read_value = ID_VALUE;
      4'(REG_CONTROL):          read_value[0] = control_enable_q;
      4'(REG_SEED_THRESHOLD):   read_value[TOWER_BITS-1:0] = seed_threshold_q;
      4'(REG_CONE_THRESHOLD_1): read_value[CONE_THRESHOLD_BITS-1:0] = cone_threshold_1_q;
      4'(REG_CONE_THRESHOLD_2): read_value[CONE_THRESHOLD_BITS-1:0] = cone_threshold_2_q;
      4'(REG_ISO_FRACTION):     read_value[FRACTION_BITS-1:0] = iso_fraction_q;
      4'(REG_STATUS):           read_value = {early_count_q, long_count_q, short_count_q, 6'h00, readout_busy, event_open};
      4'(REG_ERROR):            read_value[2:0] = error_q;
      4'(REG_EVENT_COUNT):      read_value = event_count_q;
      4'(REG_LAST_DENSITY):     read_value[DENSITY_BITS-1:0] = last_density_q;
      default:                  read_value = '0;
    endcase
    if (!read_known) begin
      read_value = '0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      read_ready_q <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= '0;
    end else begin
      read_ready_q <= !read_ready_q && arvalid_q && !s_axi_rvalid;
      s_axi_rvalid <= read_accept || (s_axi_rvalid && !s_axi_rready);
      if (read_accept) begin
        s_axi_rresp <= read_known ? RESP_OKAY : RESP_SLVERR;
        s_axi_rdata <= read_value;
      end
    end
  end

  assign s_axi_arready = read_ready_q;

  // Copy the staging registers to the active set on a commit
  // The commit pulse lasts one axi_clk cycle, so the active set loads twice with the same values.
  logic [TOWER_BITS-1:0]          active_seed_threshold_q;
  logic [CONE_THRESHOLD_BITS-1:0] active_cone_threshold_1_q;
  logic [CONE_THRESHOLD_BITS-1:0] active_cone_threshold_2_q;
  logic [FRACTION_BITS-1:0]       active_iso_fraction_q;
  logic                           active_clk;

  tau_clock_gate u_gate_active (
    .clk        (clk),
    .enable     (commit_q || !rst_n),
    .test_enable(scan_enable),
    .gated_clk  (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      active_seed_threshold_q <= TOWER_BITS'(8);
      active_cone_threshold_1_q <= CONE_THRESHOLD_BITS'(200);
      active_cone_threshold_2_q <= CONE_THRESHOLD_BITS'(400);
      active_iso_fraction_q <= FRACTION_BITS'(8'h33);
    end else begin
      active_seed_threshold_q <= seed_threshold_q;
      active_cone_threshold_1_q <= cone_threshold_1_q;
      active_cone_threshold_2_q <= cone_threshold_2_q;
      active_iso_fraction_q <= iso_fraction_q;
    end
  end

  // Sample the active set when a readout starts, and write it with its first row
  logic config_stage_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_stage_q <= 1'b0;
      config_valid <= 1'b0;
    end else begin
      config_stage_q <= readout_start;
      config_valid <= config_stage_q;
    end
  end

  logic config_clk;

  tau_clock_gate u_gate_config (
    .clk        (clk),
    .enable     (readout_start || !rst_n),
    .test_enable(scan_enable),
    .gated_clk  (config_clk)
  );

  always_ff @(posedge config_clk) begin
    config_parity <= readout_parity;
    config_seed_threshold <= active_seed_threshold_q;
    config_cone_threshold_1 <= active_cone_threshold_1_q;
    config_cone_threshold_2 <= active_cone_threshold_2_q;
    config_iso_fraction <= active_iso_fraction_q;
  end

endmodule
