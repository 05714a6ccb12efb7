// Behavioural model of the 128x64 single-port SRAM macro.
module fakeram7_128x64 (
  output reg  [63:0] rd_out,
  input  wire [6:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] memory [0:127];

  // Read before write. A cycle with ce_in low keeps the last read data.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
