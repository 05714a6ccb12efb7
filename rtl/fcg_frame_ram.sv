// Frame memory macro of one process.
module fcg_frame_ram
  import fcg_pkg::*;
(
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  fakeram_256x64 u_ram (
    .rd_out  (rd_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
  );

endmodule
