// Sequential non-restoring divider giving the phase step floor(2^48 / ratio).
module fcg_divider
  import fcg_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  start,       // pulse, ratio valid with it
  input  logic [RATIO_BITS-1:0] ratio,       // 8 to 2^20
  output logic                  done,        // pulse, step valid from here on
  output logic [STEP_BITS-1:0]  step
);

  // The top three quotient bits of 2^48 / ratio are zero for ratio >= 8, so
  // the division starts at bit 45 with the partial remainder 2^48 >> 46 = 4.
  localparam int REMAINDER_BITS = RATIO_BITS + 1;
  localparam logic [REMAINDER_BITS-1:0] REMAINDER_START = REMAINDER_BITS'(4);

  logic                      busy;
  logic [5:0]                bits_left;
  logic [RATIO_BITS-1:0]     divisor;
  logic [REMAINDER_BITS-1:0] remainder;      // signed, in [-divisor, divisor)
  logic [REMAINDER_BITS:0]   shifted;
  logic [REMAINDER_BITS:0]   operand;
  logic [REMAINDER_BITS:0]   trial;
  logic                      unused_low_bit;

  // TRIAL STEP
  // The sign of the held remainder picks add or subtract before the adder,
  // so no compare and select follows the carry chain. The recorded bits
  // equal those of restoring division, and only the remainder would need a
  // correction at the end. The carry-in rides on an extra low bit to keep
  // a single adder.
  assign shifted = {remainder, 1'b0};
  assign operand = {2'b00, divisor} ^ {(REMAINDER_BITS + 1){!remainder[REMAINDER_BITS-1]}};
  assign {trial, unused_low_bit} = {shifted, 1'b1} + {operand, !remainder[REMAINDER_BITS-1]};

  // QUOTIENT LOOP
  always_ff @(posedge clk) begin
    if (start) begin
      divisor <= ratio;
      remainder <= REMAINDER_START;
    end else if (busy) begin
      remainder <= trial[REMAINDER_BITS-1:0];
      step <= {step[STEP_BITS-2:0], !trial[REMAINDER_BITS]};
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      bits_left <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        bits_left <= 6'(STEP_BITS);
      end else if (busy) begin
        bits_left <= bits_left - 6'd1;
        if (bits_left == 6'd1) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

endmodule
