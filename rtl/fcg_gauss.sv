// Xorshift generator and Gaussian pair of the frame producer.
module fcg_gauss
  import fcg_pkg::*;
(
  input  logic               clk,
  input  logic               load,
  input  logic [63:0]        start_state,
  input  logic               advance,                // one step per bin
  output logic [63:0]        state,
  output logic signed [10:0] gauss_i,                // from the state left by the step, one cycle later
  output logic signed [10:0] gauss_q
);

  logic [63:0] stepped;
  logic [9:0]  uniform_sum_i;
  logic [9:0]  uniform_sum_q;

  // XORSHIFT STEP
  always_comb begin
    stepped = state ^ (state << 13);
    stepped = stepped ^ (stepped >> 7);
    stepped = stepped ^ (stepped << 17);
  end

  always_ff @(posedge clk) begin
    if (load) begin
      state <= start_state;
    end else if (advance) begin
      state <= stepped;
    end
  end

  // SUM OF FOUR UNIFORMS
  assign uniform_sum_i = 10'(state[7:0]) + 10'(state[15:8]) + 10'(state[23:16]) + 10'(state[31:24]);
  assign uniform_sum_q = 10'(state[39:32]) + 10'(state[47:40]) + 10'(state[55:48]) + 10'(state[63:56]);

  always_ff @(posedge clk) begin
    gauss_i <= signed'({1'b0, uniform_sum_i}) - 11'sd510;
    gauss_q <= signed'({1'b0, uniform_sum_q}) - 11'sd510;
  end

endmodule
