// ----------------------------------------------------------------------------
// lir_sram_256x128_ways.sv    256x128 bank wrapper on one macro for each way
// ----------------------------------------------------------------------------
//
// The derivative's design file names this file in place of
// lir_sram_256x128.sv, so the bank probe and the names above it stay those of
// the released block.

module lir_sram_256x128 (
  input  logic         clk,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // One macro for each way, way 1 over way 0
  fakeram_256x64 u_way0 (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data[63:0]),
    .rd_out  (read_data[63:0])
  );

  fakeram_256x64 u_way1 (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data[127:64]),
    .rd_out  (read_data[127:64])
  );

endmodule
