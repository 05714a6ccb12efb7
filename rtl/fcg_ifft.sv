// Inverse FFT of one frame in the two-bank working store, with stage 8 sent to the frame memory.
module fcg_ifft
  import fcg_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       abort,
  input  logic [PROCESS_BITS-1:0]    frame_process,
  input  logic                       bin_valid,      // bin is written to the store in this cycle
  input  logic [7:0]                 bin,
  input  logic signed [BIN_BITS-1:0] bin_i,
  input  logic signed [BIN_BITS-1:0] bin_q,
  input  logic [PROCESS_BITS-1:0]    write_blocked,
  output logic                       write_valid,
  output logic [6:0]                 write_word,
  output logic [63:0]                write_data,
  output logic                       done            // cycle after the last word
);

  localparam int WORD_BITS = 2 * BIN_BITS;
  localparam int DEPTH = 5;                          // read issue to butterfly result
  localparam int WRITE_LATENCY = DEPTH + 1;          // read issue to write_valid
  localparam int SKIP_OFFSET = (PROCESSES - WRITE_LATENCY % PROCESSES) % PROCESSES;

  // SEQUENCER
  logic                    running;
  logic [2:0]              stage;                    // stage s is held as s - 1
  logic [6:0]              butterfly;
  logic                    final_stage;
  logic                    issue;
  logic [PROCESS_BITS:0]   skip_sum;
  logic [PROCESS_BITS-1:0] skip_phase;
  logic [7:0]              low_mask;
  logic [7:0]              address_a;
  logic [6:0]              row_b;
  logic                    bank_a;
  logic [6:0]              read_row [2];
  logic [6:0]              twiddle_index;

  // A stage-8 result reaches write_valid WRITE_LATENCY cycles after its read.
  // The read phase advances by one process a cycle, so the issue is skipped in
  // the cycle whose result would meet this process's read phase.
  always_comb begin
    skip_sum = {1'b0, frame_process} + SKIP_OFFSET[PROCESS_BITS:0];
    if (skip_sum >= PROCESSES[PROCESS_BITS:0]) begin
      skip_sum = skip_sum - PROCESSES[PROCESS_BITS:0];
    end
    skip_phase = skip_sum[PROCESS_BITS-1:0];
  end

  assign final_stage = (stage == 3'd7);
  assign issue = running && !(final_stage && write_blocked == skip_phase);

  always_comb begin
    low_mask = (8'd1 << stage) - 8'd1;
    address_a = (({1'b0, butterfly} & ~low_mask) << 1) | ({1'b0, butterfly} & low_mask);
    row_b = 7'((address_a | (8'd1 << stage)) >> 1);
    bank_a = ^address_a;
    read_row[0] = bank_a ? row_b : address_a[7:1];
    read_row[1] = bank_a ? address_a[7:1] : row_b;
    twiddle_index = butterfly << (3'd7 - stage);
  end

  // PIPELINE TAGS
  logic       tag_valid [1:DEPTH];
  logic       tag_last  [1:DEPTH];
  logic       tag_final [1:DEPTH];
  logic       tag_swap  [1:DEPTH];                   // operand A sits in bank 1
  logic [6:0] tag_row_0 [1:DEPTH];
  logic [6:0] tag_row_1 [1:DEPTH];
  logic [6:0] tag_word  [1:DEPTH];
  logic [6:0] twiddle_index_delay;
  logic       stage_complete;

  assign stage_complete = tag_valid[DEPTH] && tag_last[DEPTH] && !tag_final[DEPTH];

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      running <= 1'b0;
    end else if (bin_valid && bin == 8'd255) begin
      running <= 1'b1;
      stage <= 3'd0;
      butterfly <= 7'd0;
    end else if (stage_complete) begin
      running <= 1'b1;
      stage <= stage + 3'd1;
      butterfly <= 7'd0;
    end else if (issue) begin
      running <= (butterfly != 7'd127);
      butterfly <= butterfly + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      for (int position = 1; position <= DEPTH; position++) begin
        tag_valid[position] <= 1'b0;
      end
    end else begin
      tag_valid[1] <= issue;
      for (int position = 2; position <= DEPTH; position++) begin
        tag_valid[position] <= tag_valid[position-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_last[1] <= (butterfly == 7'd127);
    tag_final[1] <= final_stage;
    tag_swap[1] <= bank_a;
    tag_row_0[1] <= read_row[0];
    tag_row_1[1] <= read_row[1];
    tag_word[1] <= butterfly;
    twiddle_index_delay <= twiddle_index;
    for (int position = 2; position <= DEPTH; position++) begin
      tag_last[position] <= tag_last[position-1];
      tag_final[position] <= tag_final[position-1];
      tag_swap[position] <= tag_swap[position-1];
      tag_row_0[position] <= tag_row_0[position-1];
      tag_row_1[position] <= tag_row_1[position-1];
      tag_word[position] <= tag_word[position-1];
    end
  end

  // WORKING STORE
  logic [WORD_BITS-1:0] bank_read_data [2];
  logic [WORD_BITS-1:0] bank_write_data [2];
  logic [6:0]           bank_write_row [2];
  logic                 bank_write_enable [2];
  logic [6:0]           load_row;

  logic signed [BIN_BITS-1:0] sum_i;
  logic signed [BIN_BITS-1:0] sum_q;
  logic signed [BIN_BITS-1:0] difference_i;
  logic signed [BIN_BITS-1:0] difference_q;

  // Loading and write-back never overlap, since stage 1 starts after bin 255.
  // Bin b goes to address bitrev8(b), whose parity is that of b.
  always_comb begin
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      load_row[bit_index] = bin[6 - bit_index];
    end
  end

  always_comb begin
    if (bin_valid) begin
      bank_write_enable[0] = !(^bin);
      bank_write_enable[1] = ^bin;
      bank_write_row[0] = load_row;
      bank_write_row[1] = load_row;
      bank_write_data[0] = {bin_q, bin_i};
      bank_write_data[1] = {bin_q, bin_i};
    end else begin
      bank_write_enable[0] = tag_valid[DEPTH] && !tag_final[DEPTH];
      bank_write_enable[1] = tag_valid[DEPTH] && !tag_final[DEPTH];
      bank_write_row[0] = tag_row_0[DEPTH];
      bank_write_row[1] = tag_row_1[DEPTH];
      if (tag_swap[DEPTH]) begin
        bank_write_data[0] = {difference_q, difference_i};
        bank_write_data[1] = {sum_q, sum_i};
      end else begin
        bank_write_data[0] = {sum_q, sum_i};
        bank_write_data[1] = {difference_q, difference_i};
      end
    end
  end

  fcg_work_ram u_work_ram_0 (
    .clk           (clk),
    .read_enable   (issue),
    .read_address  (read_row[0]),
    .read_data     (bank_read_data[0]),
    .write_enable  (bank_write_enable[0]),
    .write_address (bank_write_row[0]),
    .write_data    (bank_write_data[0])
  );

  fcg_work_ram u_work_ram_1 (
    .clk           (clk),
    .read_enable   (issue),
    .read_address  (read_row[1]),
    .read_data     (bank_read_data[1]),
    .write_enable  (bank_write_enable[1]),
    .write_address (bank_write_row[1]),
    .write_data    (bank_write_data[1])
  );

  // OPERANDS
  logic [WORD_BITS-1:0] operand_a;
  logic [WORD_BITS-1:0] operand_b;
  logic signed [15:0]   rom_cosine;
  logic signed [15:0]   rom_sine;
  logic signed [15:0]   cosine;
  logic signed [15:0]   sine;

  fcg_twiddle_rom u_twiddle_rom (
    .index  (twiddle_index_delay),
    .cosine (rom_cosine),
    .sine   (rom_sine)
  );

  always_ff @(posedge clk) begin
    operand_a <= tag_swap[1] ? bank_read_data[1] : bank_read_data[0];
    operand_b <= tag_swap[1] ? bank_read_data[0] : bank_read_data[1];
    cosine <= rom_cosine;
    sine <= rom_sine;
  end

  fcg_butterfly u_butterfly (
    .clk          (clk),
    .a_i          (operand_a[BIN_BITS-1:0]),
    .a_q          (operand_a[WORD_BITS-1:BIN_BITS]),
    .b_i          (operand_b[BIN_BITS-1:0]),
    .b_q          (operand_b[WORD_BITS-1:BIN_BITS]),
    .cosine       (cosine),
    .sine         (sine),
    .sum_i        (sum_i),
    .sum_q        (sum_q),
    .difference_i (difference_i),
    .difference_q (difference_q)
  );

  // FRAME WORD
  localparam logic signed [BIN_BITS:0] SAMPLE_MAX = 32767;
  localparam logic signed [BIN_BITS:0] SAMPLE_MIN = -32768;

  function automatic logic [15:0] to_sample(input logic signed [BIN_BITS-1:0] value);
    logic signed [BIN_BITS:0] rounded;
    rounded = (BIN_BITS+1)'(value) + 4;
    rounded = rounded >>> 3;
    if (rounded > SAMPLE_MAX) begin
      return 16'h7fff;
    end
    if (rounded < SAMPLE_MIN) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  logic word_valid;
  logic word_last;

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      word_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      word_valid <= tag_valid[DEPTH] && tag_final[DEPTH];
      done <= word_valid && word_last;
    end
  end

  always_ff @(posedge clk) begin
    word_last <= tag_last[DEPTH];
    write_word <= tag_word[DEPTH];
    write_data <= {to_sample(difference_q), to_sample(difference_i), to_sample(sum_q), to_sample(sum_i)};
  end

  // The gate acts only if the read phase stops advancing by one process a cycle.
  // It then drops the word to keep the read intact.
  assign write_valid = word_valid && write_blocked != frame_process;

endmodule
