// Spectral table on one 128x64 SRAM macro.
module fcg_table_ram
  import fcg_pkg::*;
(
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data                      // one cycle after enable, old word on a write
);

  fakeram7_128x64 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule
