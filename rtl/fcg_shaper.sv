// Spectral shaper that weights each Gaussian bin by the table and the amplitude.
module fcg_shaper
  import fcg_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       abort,
  input  logic                       bin_valid,      // table word of the bin on table_word
  input  logic [7:0]                 bin,
  input  logic [63:0]                table_word,
  input  logic [1:0]                 profile,
  input  logic [15:0]                amplitude,
  input  logic signed [10:0]         gauss_i,        // one cycle after bin_valid
  input  logic signed [10:0]         gauss_q,
  output logic                       out_valid,      // five cycles after bin_valid
  output logic [7:0]                 out_bin,
  output logic signed [BIN_BITS-1:0] out_i,
  output logic signed [BIN_BITS-1:0] out_q
);

  localparam int WIDTH = 32;
  localparam int ROWS = 16;                          // rows of the larger product

  typedef logic [WIDTH-1:0] row_t;

  // Carry-save tree of 3:2 compressors over the first count rows, so that each
  // multiply stage is free of carry chains. The result holds the sum in row 0
  // and the carry in row 1.
  function automatic logic [1:0][WIDTH-1:0] compress(input logic [ROWS-1:0][WIDTH-1:0] rows, input int count);
    logic [ROWS-1:0][WIDTH-1:0] level;
    logic [ROWS-1:0][WIDTH-1:0] next;
    int                         groups;
    level = rows;
    while (count > 2) begin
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

  // The sign bit of the Gaussian value weighs -2^10, so its row is negated as
  // ~x + 1 and has its own sign bit inverted. BIN_CONSTANT collects the +1, the
  // -2^26 of the inverted sign and the rounding term 8.
  function automatic row_t negative_row(input logic select, input logic [15:0] value);
    logic [16:0] inverted;
    inverted = ~(select ? {1'b0, value} : 17'd0);
    inverted[16] = !inverted[16];
    return row_t'(inverted) << 10;
  endfunction

  localparam row_t BIN_CONSTANT = row_t'(8) + (row_t'(1) << 10) - (row_t'(1) << 26);

  logic [4:1] valid;
  logic [7:0] bin_delay [4:1];

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst || abort) begin
      valid <= '0;
      out_valid <= 1'b0;
    end else begin
      valid <= {valid[3:1], bin_valid};
      out_valid <= valid[4];
    end
  end

  always_ff @(posedge clk) begin
    bin_delay[1] <= bin;
    bin_delay[2] <= bin_delay[1];
    bin_delay[3] <= bin_delay[2];
    bin_delay[4] <= bin_delay[3];
    out_bin <= bin_delay[4];
  end

  // WEIGHT SELECT
  // Bin 128 reads word 0 and is forced to zero weight.
  logic [15:0] weight;

  always_ff @(posedge clk) begin
    if (bin == 8'd128) begin
      weight <= '0;
    end else begin
      weight <= table_word[16*profile +: 16];
    end
  end

  // WEIGHT TIMES AMPLITUDE
  logic [ROWS-1:0][WIDTH-1:0] weight_rows;
  logic [1:0][WIDTH-1:0]      weight_tree;
  row_t                       weight_sum;
  row_t                       weight_carry;
  logic signed [10:0]         gauss_i_delay [2:1];
  logic signed [10:0]         gauss_q_delay [2:1];
  logic [15:0]                scale;

  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      weight_rows[bit_index] = weight[bit_index] ? row_t'(amplitude) << bit_index : '0;
    end
  end

  assign weight_tree = compress(weight_rows, 16);

  always_ff @(posedge clk) begin
    weight_sum <= weight_tree[0];
    weight_carry <= weight_tree[1];
    gauss_i_delay[1] <= gauss_i;
    gauss_q_delay[1] <= gauss_q;
  end

  always_ff @(posedge clk) begin
    scale <= 16'((weight_sum + weight_carry) >> 16);
    gauss_i_delay[2] <= gauss_i_delay[1];
    gauss_q_delay[2] <= gauss_q_delay[1];
  end

  // GAUSSIAN TIMES SCALE
  logic [ROWS-1:0][WIDTH-1:0] bin_i_rows;
  logic [ROWS-1:0][WIDTH-1:0] bin_q_rows;
  logic [1:0][WIDTH-1:0]      bin_i_tree;
  logic [1:0][WIDTH-1:0]      bin_q_tree;
  row_t                       bin_i_sum;
  row_t                       bin_i_carry;
  row_t                       bin_q_sum;
  row_t                       bin_q_carry;

  always_comb begin
    bin_i_rows = '0;
    bin_q_rows = '0;
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      bin_i_rows[bit_index] = gauss_i_delay[2][bit_index] ? row_t'(scale) << bit_index : '0;
      bin_q_rows[bit_index] = gauss_q_delay[2][bit_index] ? row_t'(scale) << bit_index : '0;
    end
    bin_i_rows[10] = negative_row(gauss_i_delay[2][10], scale);
    bin_q_rows[10] = negative_row(gauss_q_delay[2][10], scale);
    bin_i_rows[11] = BIN_CONSTANT;
    bin_q_rows[11] = BIN_CONSTANT;
  end

  assign bin_i_tree = compress(bin_i_rows, 12);
  assign bin_q_tree = compress(bin_q_rows, 12);

  always_ff @(posedge clk) begin
    bin_i_sum <= bin_i_tree[0];
    bin_i_carry <= bin_i_tree[1];
    bin_q_sum <= bin_q_tree[0];
    bin_q_carry <= bin_q_tree[1];
  end

  // ROUND
  always_ff @(posedge clk) begin
    out_i <= BIN_BITS'((bin_i_sum + bin_i_carry) >> 4);
    out_q <= BIN_BITS'((bin_q_sum + bin_q_carry) >> 4);
  end

endmodule
