// Behavioural model of the 128x64 register file with one read and one write port.
module fakeregfile_128x64 (
  output reg  [63:0] rdata_out,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire [6:0]  raddr_in,
  input  wire [6:0]  waddr_in,
  input  wire        wen_in,
  input  wire        ren_in,
  input  wire        wclk,
  input  wire        rclk
);

  reg [63:0] memory [0:127];

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  // With both clocks on one net, a read of the row being written returns the old
  // contents. A cycle with ren_in low keeps the last read data.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
