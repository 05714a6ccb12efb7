// Two-flop synchronizer for level signals crossing into clk.
module fcg_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage_first;
  logic [WIDTH-1:0] stage_second;

  always_ff @(posedge clk) begin
    stage_first <= d;
    stage_second <= stage_first;
  end

  assign q = stage_second;

endmodule
