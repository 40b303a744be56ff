// Event buffer SRAM wrapper

module tau_sram_256x128
  import tau_pkg::*;
(
  input  logic                      clk,
  input  logic                      chip_enable,
  input  logic                      write_enable,
  input  logic [SRAM_ADDR_BITS-1:0] address,
  input  logic [SRAM_BITS-1:0]      write_data,
  output logic [SRAM_BITS-1:0]      read_data
);

  fakeram_256x128 u_macro (
    .clk    (clk),
    .ce_in  (chip_enable),
    .we_in  (write_enable),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
