// Radix-2 butterfly of the IFFT with halving and rounding, three register stages deep.
module fcg_butterfly
  import fcg_pkg::*;
(
  input  logic                       clk,
  input  logic signed [BIN_BITS-1:0] a_i,
  input  logic signed [BIN_BITS-1:0] a_q,
  input  logic signed [BIN_BITS-1:0] b_i,
  input  logic signed [BIN_BITS-1:0] b_q,
  input  logic signed [15:0]         cosine,
  input  logic signed [15:0]         sine,
  output logic signed [BIN_BITS-1:0] sum_i,          // (A + T + 1) >>> 1
  output logic signed [BIN_BITS-1:0] sum_q,
  output logic signed [BIN_BITS-1:0] difference_i,   // (A - T + 1) >>> 1
  output logic signed [BIN_BITS-1:0] difference_q
);

  localparam int WIDTH = BIN_BITS + 17;              // BI * C - BQ * S with rounding
  localparam int ROWS = 33;                          // two 16-row products and a constant
  localparam int LEVELS = 8;                         // 3:2 levels from 33 rows to 2
  localparam int TWIDDLED_BITS = BIN_BITS + 2;
  localparam int SUM_BITS = BIN_BITS + 3;

  typedef logic [WIDTH-1:0] row_t;

  // One partial product is the operand times one twiddle bit, negated as ~x + 1
  // where needed. Its sign bit is inverted so that no row needs sign extension.
  // The constant row collects the -2^23 of every row and the +1 of every
  // negation, each at the weight of its row.
  function automatic row_t product_row(input logic signed [BIN_BITS-1:0] operand, input logic select,
                                       input logic negate, input int shift);
    logic [BIN_BITS:0] value;
    value = select ? {operand[BIN_BITS-1], operand} : '0;
    if (negate) begin
      value = ~value;
    end
    value[BIN_BITS] = !value[BIN_BITS];
    return row_t'(value) << shift;
  endfunction

  function automatic row_t row_constant(input logic negate, input int shift);
    return (row_t'(negate) << shift) - (row_t'(1) << (BIN_BITS + shift));
  endfunction

  // Carry-save tree of 3:2 compressors, so the multiply stage has no carry chain.
  // The result holds the sum in row 0 and the carry in row 1.
  function automatic logic [1:0][WIDTH-1:0] compress(input logic [ROWS-1:0][WIDTH-1:0] rows);
    logic [ROWS-1:0][WIDTH-1:0] level;
    logic [ROWS-1:0][WIDTH-1:0] next;
    int                         count;
    int                         groups;
    level = rows;
    count = ROWS;
    for (int step = 0; step < LEVELS; step++) begin
      groups = count / 3;
      next = '0;
      for (int group = 0; group < ROWS / 3; group++) begin
        if (group < groups) begin
          next[2*group] = level[3*group] ^ level[3*group+1] ^ level[3*group+2];
          next[2*group+1] = ((level[3*group] & level[3*group+1]) | (level[3*group] & level[3*group+2])
                             | (level[3*group+1] & level[3*group+2])) << 1;
        end
      end
      for (int rest = 0; rest < 2; rest++) begin
        if (3 * groups + rest < count) begin
          next[2*groups+rest] = level[3*groups+rest];
        end
      end
      count = 2 * groups + count % 3;
      level = next;
    end
    return level[1:0];
  endfunction

  // PARTIAL PRODUCTS
  logic [ROWS-1:0][WIDTH-1:0] rows_i;
  logic [ROWS-1:0][WIDTH-1:0] rows_q;

  always_comb begin
    rows_i[ROWS-1] = row_t'(8192);
    rows_q[ROWS-1] = row_t'(8192);
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      rows_i[bit_index] = product_row(b_i, cosine[bit_index], bit_index == 15, bit_index);
      rows_i[16+bit_index] = product_row(b_q, sine[bit_index], bit_index != 15, bit_index);
      rows_q[bit_index] = product_row(b_i, sine[bit_index], bit_index == 15, bit_index);
      rows_q[16+bit_index] = product_row(b_q, cosine[bit_index], bit_index == 15, bit_index);
      rows_i[ROWS-1] = rows_i[ROWS-1] + row_constant(bit_index == 15, bit_index)
                     + row_constant(bit_index != 15, bit_index);
      rows_q[ROWS-1] = rows_q[ROWS-1] + row_constant(bit_index == 15, bit_index)
                     + row_constant(bit_index == 15, bit_index);
    end
  end

  // MULTIPLY
  logic [1:0][WIDTH-1:0]      tree_i;
  logic [1:0][WIDTH-1:0]      tree_q;
  row_t                       rotated_i_sum;
  row_t                       rotated_i_carry;
  row_t                       rotated_q_sum;
  row_t                       rotated_q_carry;
  logic signed [BIN_BITS-1:0] a_i_delay;
  logic signed [BIN_BITS-1:0] a_q_delay;

  assign tree_i = compress(rows_i);
  assign tree_q = compress(rows_q);

  always_ff @(posedge clk) begin
    rotated_i_sum <= tree_i[0];
    rotated_i_carry <= tree_i[1];
    rotated_q_sum <= tree_q[0];
    rotated_q_carry <= tree_q[1];
    a_i_delay <= a_i;
    a_q_delay <= a_q;
  end

  // TWIDDLE PRODUCT
  // A + 1 is formed here so that the last stage has plain two-input adders.
  row_t                            rotated_i;
  row_t                            rotated_q;
  logic signed [TWIDDLED_BITS-1:0] twiddled_i;
  logic signed [TWIDDLED_BITS-1:0] twiddled_q;
  logic signed [BIN_BITS:0]        a_i_round;
  logic signed [BIN_BITS:0]        a_q_round;

  assign rotated_i = rotated_i_sum + rotated_i_carry;
  assign rotated_q = rotated_q_sum + rotated_q_carry;

  always_ff @(posedge clk) begin
    twiddled_i <= TWIDDLED_BITS'(signed'(rotated_i) >>> 14);
    twiddled_q <= TWIDDLED_BITS'(signed'(rotated_q) >>> 14);
    a_i_round <= (BIN_BITS+1)'(a_i_delay) + 1;
    a_q_round <= (BIN_BITS+1)'(a_q_delay) + 1;
  end

  // SUM AND DIFFERENCE
  logic signed [SUM_BITS-1:0] sum_full_i;
  logic signed [SUM_BITS-1:0] sum_full_q;
  logic signed [SUM_BITS-1:0] difference_full_i;
  logic signed [SUM_BITS-1:0] difference_full_q;

  assign sum_full_i = SUM_BITS'(a_i_round) + SUM_BITS'(twiddled_i);
  assign sum_full_q = SUM_BITS'(a_q_round) + SUM_BITS'(twiddled_q);
  assign difference_full_i = SUM_BITS'(a_i_round) - SUM_BITS'(twiddled_i);
  assign difference_full_q = SUM_BITS'(a_q_round) - SUM_BITS'(twiddled_q);

  always_ff @(posedge clk) begin
    sum_i <= BIN_BITS'(sum_full_i >>> 1);
    sum_q <= BIN_BITS'(sum_full_q >>> 1);
    difference_i <= BIN_BITS'(difference_full_i >>> 1);
    difference_q <= BIN_BITS'(difference_full_q >>> 1);
  end

endmodule
