// One bank of the IFFT working store on a 128x64 register file macro.
module fcg_work_ram
  import fcg_pkg::*;
(
  input  logic                    clk,
  input  logic                    read_enable,
  input  logic [6:0]              read_address,
  output logic [2*BIN_BITS-1:0]   read_data,         // one cycle after read_enable
  input  logic                    write_enable,
  input  logic [6:0]              write_address,
  input  logic [2*BIN_BITS-1:0]   write_data
);

  localparam int SPARE_BITS = 64 - 2 * BIN_BITS;

  // The model returns the old row for a read of the row written in the same cycle.
  // The macro does not promise that, so the sequencer never issues such a read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] macro_read;
  /* verilator lint_on UNUSEDSIGNAL */

  assign read_data = macro_read[2*BIN_BITS-1:0];

  fakeregfile_128x64 u_macro (
    .rdata_out (macro_read),
    .wdata_in  ({{SPARE_BITS{1'b0}}, write_data}),
    .wmask_in  ({{SPARE_BITS{1'b0}}, {2*BIN_BITS{1'b1}}}),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .wclk      (clk),
    .rclk      (clk)
  );

endmodule
