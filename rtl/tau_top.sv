// Vavau-TAU top level

module tau_top
  import tau_pkg::*;
(
  input  logic                         clk,
  input  logic                         axi_clk,
  input  logic                         rst_n,
  input  logic                         axi_rst_n,

  // tower stream
  input  logic                         tower_valid,
  input  logic                         tower_start,
  input  logic [BEAT_BITS-1:0]         tower_data,

  // candidates
  output logic                         cand_valid,
  output logic                         cand_last,
  output logic [CAND_BITS-1:0]         cand_data,

  // AXI4-Lite slave
  input  logic                         s_axi_awvalid,
  output logic                         s_axi_awready,
  input  logic [AXI_ADDR_BITS-1:0]     s_axi_awaddr,
  input  logic                         s_axi_wvalid,
  output logic                         s_axi_wready,
  input  logic [AXI_DATA_BITS-1:0]     s_axi_wdata,
  input  logic [AXI_DATA_BITS/8-1:0]   s_axi_wstrb,
  output logic                         s_axi_bvalid,
  input  logic                         s_axi_bready,
  output logic [1:0]                   s_axi_bresp,
  input  logic                         s_axi_arvalid,
  output logic                         s_axi_arready,
  input  logic [AXI_ADDR_BITS-1:0]     s_axi_araddr,
  output logic                         s_axi_rvalid,
  input  logic                         s_axi_rready,
  output logic [AXI_DATA_BITS-1:0]     s_axi_rdata,
  output logic [1:0]                   s_axi_rresp,

  // scan
  input  logic                         scan_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_SCAN_CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_SCAN_CHAINS-1:0]   scan_out
);

  localparam int TOP_CHAINS = TOP_CLK_SCAN_CHAINS + TOP_AXI_SCAN_CHAINS;

  // Synchronize the resets
  logic core_rst_n;
  logic axi_core_rst_n;

  tau_reset_sync u_core_reset_sync (
    .clk        (clk),
    .async_rst_n(rst_n),
    .rst_n      (core_rst_n)
  );

  tau_reset_sync u_axi_reset_sync (
    .clk        (axi_clk),
    .async_rst_n(axi_rst_n),
    .rst_n      (axi_core_rst_n)
  );

  // Frame events and sum regions
  logic                                 enable;
  logic                                 row_write_valid;
  logic [SRAM_ADDR_BITS-1:0]            row_write_address;
  logic [ROW_BITS-1:0]                  row_write_data;
  logic                                 event_opened;
  logic                                 event_closed;
  logic                                 event_short;
  logic                                 event_long;
  logic                                 event_early;
  logic                                 open_parity;
  logic                                 close_parity;
  logic [ROW_INDEX_BITS-1:0]            close_rows;
  logic                                 event_open;
  logic                                 band_valid;
  logic                                 band_last;
  logic                                 band_parity;
  logic [BAND_REGIONS*DENSITY_BITS-1:0] band_sums;

  tau_feeder u_feeder (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_enable      (scan_enable),
    .tower_valid      (tower_valid),
    .tower_start      (tower_start),
    .tower_data       (tower_data),
    .enable           (enable),
    .row_write_valid  (row_write_valid),
    .row_write_address(row_write_address),
    .row_write_data   (row_write_data),
    .event_opened     (event_opened),
    .event_closed     (event_closed),
    .event_short      (event_short),
    .event_long       (event_long),
    .event_early      (event_early),
    .open_parity      (open_parity),
    .close_parity     (close_parity),
    .close_rows       (close_rows),
    .event_open       (event_open),
    .band_valid       (band_valid),
    .band_last        (band_last),
    .band_parity      (band_parity),
    .band_sums        (band_sums)
  );

  // Select the density and form the offsets
  logic                           density_valid;
  logic                           density_parity;
  logic [DENSITY_BITS-1:0]        density;
  logic                           offset_valid;
  logic                           offset_parity;
  logic [OFFSETS*OFFSET_BITS-1:0] offset_data;

  tau_median u_median (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_enable   (scan_enable),
    .band_valid    (band_valid),
    .band_last     (band_last),
    .band_parity   (band_parity),
    .band_sums     (band_sums),
    .density_valid (density_valid),
    .density_parity(density_parity),
    .density       (density),
    .offset_valid  (offset_valid),
    .offset_parity (offset_parity),
    .offset_data   (offset_data)
  );

  // Store and read out the rows
  logic                readout_start;
  logic                readout_parity;
  logic                readout_busy;
  logic                read_valid;
  logic                read_first;
  logic                read_parity;
  logic                read_zero;
  logic [ROW_BITS-1:0] read_data;

  tau_event_buffer u_event_buffer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_enable      (scan_enable),
    .row_write_valid  (row_write_valid),
    .row_write_address(row_write_address),
    .row_write_data   (row_write_data),
    .event_opened     (event_opened),
    .open_parity      (open_parity),
    .event_closed     (event_closed),
    .close_parity     (close_parity),
    .close_rows       (close_rows),
    .density_valid    (density_valid),
    .density_parity   (density_parity),
    .readout_start    (readout_start),
    .readout_parity   (readout_parity),
    .readout_busy     (readout_busy),
    .read_valid       (read_valid),
    .read_first       (read_first),
    .read_parity      (read_parity),
    .read_zero        (read_zero),
    .read_data        (read_data)
  );

  // Register the row and cut the tile slices
  logic                        row_valid;
  logic                        row_first;
  logic                        row_parity;
  logic [TILES*SLICE_BITS-1:0] row_data;

  tau_row_bus u_row_bus (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_enable(scan_enable),
    .read_valid (read_valid),
    .read_first (read_first),
    .read_parity(read_parity),
    .read_zero  (read_zero),
    .read_data  (read_data),
    .row_valid  (row_valid),
    .row_first  (row_first),
    .row_parity (row_parity),
    .row_data   (row_data)
  );

  // Hold the registers and the configuration of each readout
  logic                           config_valid;
  logic                           config_parity;
  logic [TOWER_BITS-1:0]          config_seed_threshold;
  logic [CONE_THRESHOLD_BITS-1:0] config_cone_threshold_1;
  logic [CONE_THRESHOLD_BITS-1:0] config_cone_threshold_2;
  logic [FRACTION_BITS-1:0]       config_iso_fraction;

  tau_axi_regs u_axi_regs (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .axi_clk                (axi_clk),
    .axi_rst_n              (axi_core_rst_n),
    .scan_enable            (scan_enable),
    .s_axi_awvalid          (s_axi_awvalid),
    .s_axi_awready          (s_axi_awready),
    .s_axi_awaddr           (s_axi_awaddr),
    .s_axi_wvalid           (s_axi_wvalid),
    .s_axi_wready           (s_axi_wready),
    .s_axi_wdata            (s_axi_wdata),
    .s_axi_wstrb            (s_axi_wstrb),
    .s_axi_bvalid           (s_axi_bvalid),
    .s_axi_bready           (s_axi_bready),
    .s_axi_bresp            (s_axi_bresp),
    .s_axi_arvalid          (s_axi_arvalid),
    .s_axi_arready          (s_axi_arready),
    .s_axi_araddr           (s_axi_araddr),
    .s_axi_rvalid           (s_axi_rvalid),
    .s_axi_rready           (s_axi_rready),
    .s_axi_rdata            (s_axi_rdata),
    .s_axi_rresp            (s_axi_rresp),
    .event_open             (event_open),
    .event_closed           (event_closed),
    .event_short            (event_short),
    .event_long             (event_long),
    .event_early            (event_early),
    .readout_busy           (readout_busy),
    .density_valid          (density_valid),
    .density                (density),
    .readout_start          (readout_start),
    .readout_parity         (readout_parity),
    .enable                 (enable),
    .config_valid           (config_valid),
    .config_parity          (config_parity),
    .config_seed_threshold  (config_seed_threshold),
    .config_cone_threshold_1(config_cone_threshold_1),
    .config_cone_threshold_2(config_cone_threshold_2),
    .config_iso_fraction    (config_iso_fraction)
  );

  // Chain the tiles from west to east
  logic                 chain_valid [TILES+1];
  logic [CAND_BITS-1:0] chain_data [TILES+1];

  assign chain_valid[0] = 1'b1;
  assign chain_data[0] = '0;

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    tau_tile u_tile (
      .clk                    (clk),
      .rst_n                  (core_rst_n),
      .tile_index             (3'(t)),
      .row_valid              (row_valid),
      .row_first              (row_first),
      .row_parity             (row_parity),
      .row_data               (row_data[SLICE_BITS*t +: SLICE_BITS]),
      .offset_valid           (offset_valid),
      .offset_parity          (offset_parity),
      .offset_data            (offset_data),
      .config_valid           (config_valid),
      .config_parity          (config_parity),
      .config_seed_threshold  (config_seed_threshold),
      .config_cone_threshold_1(config_cone_threshold_1),
      .config_cone_threshold_2(config_cone_threshold_2),
      .config_iso_fraction    (config_iso_fraction),
      .chain_in_valid         (chain_valid[t]),
      .chain_in_data          (chain_data[t]),
      .chain_out_valid        (chain_valid[t+1]),
      .chain_out_data         (chain_data[t+1]),
      .scan_enable            (scan_enable),
      .scan_in                (scan_in[TOP_CHAINS + TILE_SCAN_CHAINS*t +: TILE_SCAN_CHAINS]),
      .scan_out               (scan_out[TOP_CHAINS + TILE_SCAN_CHAINS*t +: TILE_SCAN_CHAINS])
    );
  end

  // Send the stream of the last tile
  tau_cand_out u_cand_out (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .chain_valid(chain_valid[TILES]),
    .chain_data (chain_data[TILES]),
    .cand_valid (cand_valid),
    .cand_last  (cand_last),
    .cand_data  (cand_data)
  );

  // Leave the top's own chains open until scan insertion
  assign scan_out[TOP_CHAINS-1:0] = '0;

endmodule
