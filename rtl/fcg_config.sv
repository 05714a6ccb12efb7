// Engine register file with the shadow settings, step divider and table access.
module fcg_config
  import fcg_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // CONFIG BUS
  // The request fields must hold from the request until its ack.
  input  logic                   request,                         // pulse
  input  logic                   write,
  input  logic [9:0]             address,
  input  logic [31:0]            write_data,
  output logic                   ack,                             // pulse
  output logic                   error,
  output logic [31:0]            read_data,
  output logic                   busy,                            // access open, ack included

  // SHADOWS
  output logic [STEP_BITS-1:0]   shadow_step      [PROCESSES],
  output logic [15:0]            shadow_amplitude [PROCESSES],
  output logic [1:0]             shadow_profile   [PROCESSES],
  output logic [63:0]            shadow_seed      [PROCESSES],
  output logic [PROCESSES-1:0]   seed_written,
  input  logic                   commit,
  input  logic                   epoch_pending,

  // SPECTRAL TABLE PORT
  output logic                   table_request,                   // pulse
  output logic                   table_write,
  output logic [6:0]             table_address,
  output logic [63:0]            table_wdata,
  input  logic                   table_ack,
  input  logic [63:0]            table_rdata,

  // STATUS
  input  logic                   primed,
  input  logic                   running,
  input  logic                   producer_busy,
  input  logic [COUNT_BITS-1:0]  update_count,
  input  logic [31:0]            late_count,
  input  logic [15:0]            epoch_count
);

  localparam logic [RATIO_BITS-1:0] RATIO_RESET = RATIO_BITS'(8);
  localparam logic [STEP_BITS-1:0] STEP_RESET = STEP_BITS'(1) << 45;
  localparam logic [31:0] RATIO_MIN = 32'd8;
  localparam logic [31:0] RATIO_MAX = 32'd1048576;

  localparam logic [2:0] WORD_RATIO = 3'd0;
  localparam logic [2:0] WORD_AMPLITUDE = 3'd1;
  localparam logic [2:0] WORD_PROFILE = 3'd2;
  localparam logic [2:0] WORD_SEED_LO = 3'd3;
  localparam logic [2:0] WORD_SEED_HI = 3'd4;
  localparam logic [2:0] WORD_STEP_LO = 3'd5;
  localparam logic [2:0] WORD_STEP_HI = 3'd6;

  typedef enum logic [1:0] {
    IDLE,
    DIVIDE,
    TABLE
  } state_t;

  state_t                  state;
  logic [RATIO_BITS-1:0]   shadow_ratio [PROCESSES];
  logic [31:0]             table_staging;
  logic                    divider_start;
  logic                    divider_done;
  logic [STEP_BITS-1:0]    divider_step;

  // ADDRESS DECODE
  logic [4:0]              block;
  logic [2:0]              word;
  logic [PROCESS_BITS-1:0] process_index;
  logic                    process_hit;
  logic                    table_hit;
  logic                    status_hit;
  logic                    shadow_word;
  logic                    ratio_in_range;

  assign block = address[7:3];
  assign word = address[2:0];
  assign process_index = address[PROCESS_BITS+2:3];
  assign process_hit = address[9:8] == 2'b00 && block < 5'(PROCESSES) && word != 3'd7;
  assign table_hit = address[9:8] == 2'b01;
  assign status_hit = address[9:2] == 8'h80;
  assign shadow_word = word <= WORD_SEED_HI;
  assign ratio_in_range = write_data >= RATIO_MIN && write_data <= RATIO_MAX;

  // REQUEST CLASSES
  logic idle_request;
  logic start_divide;
  logic start_table;
  logic reject;
  logic shadow_write;

  assign idle_request = request && state == IDLE;
  assign start_divide = idle_request && write && process_hit && word == WORD_RATIO && ratio_in_range && !epoch_pending;
  assign start_table = idle_request && table_hit && !(write && !address[0]);
  assign shadow_write = idle_request && write && process_hit && shadow_word && word != WORD_RATIO && !epoch_pending;

  always_comb begin
    reject = 1'b0;
    if (!process_hit && !table_hit && !status_hit) begin
      reject = 1'b1;
    end else if (write && status_hit) begin
      reject = 1'b1;
    end else if (write && process_hit && !shadow_word) begin
      reject = 1'b1;
    end else if (write && process_hit && epoch_pending) begin
      reject = 1'b1;
    end else if (write && process_hit && word == WORD_RATIO && !ratio_in_range) begin
      reject = 1'b1;
    end
  end

  // READ MUX
  logic [31:0] register_data;

  always_comb begin
    register_data = '0;
    if (status_hit) begin
      case (address[1:0])
        2'd0: register_data = {28'd0, producer_busy, epoch_pending, running, primed};
        2'd1: register_data = {16'd0, update_count};
        2'd2: register_data = late_count;
        default: register_data = {16'd0, epoch_count};
      endcase
    end else if (process_hit) begin
      case (word)
        WORD_RATIO: register_data = 32'(shadow_ratio[process_index]);
        WORD_AMPLITUDE: register_data = 32'(shadow_amplitude[process_index]);
        WORD_PROFILE: register_data = 32'(shadow_profile[process_index]);
        WORD_SEED_LO: register_data = shadow_seed[process_index][31:0];
        WORD_SEED_HI: register_data = shadow_seed[process_index][63:32];
        WORD_STEP_LO: register_data = shadow_step[process_index][31:0];
        WORD_STEP_HI: register_data = 32'(shadow_step[process_index][STEP_BITS-1:32]);
        default: register_data = '0;
      endcase
    end
  end

  // ACCESS SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      ack <= 1'b0;
      error <= 1'b0;
      read_data <= '0;
      divider_start <= 1'b0;
      table_request <= 1'b0;
    end else begin
      ack <= 1'b0;
      divider_start <= 1'b0;
      table_request <= 1'b0;
      case (state)
        IDLE: begin
          if (request) begin
            if (start_divide) begin
              state <= DIVIDE;
              divider_start <= 1'b1;
            end else if (start_table) begin
              state <= TABLE;
              table_request <= 1'b1;
            end else begin
              ack <= 1'b1;
              error <= reject;
              read_data <= (write || reject) ? 32'd0 : register_data;
            end
          end
        end
        DIVIDE: begin
          if (divider_done) begin
            state <= IDLE;
            ack <= 1'b1;
            error <= epoch_pending;
            read_data <= '0;
          end
        end
        default: begin
          if (table_ack) begin
            state <= IDLE;
            ack <= 1'b1;
            error <= 1'b0;
            if (table_write) begin
              read_data <= '0;
            end else if (address[0]) begin
              read_data <= table_rdata[63:32];
            end else begin
              read_data <= table_rdata[31:0];
            end
          end
        end
      endcase
    end
  end

  assign busy = state != IDLE || ack;

  // TABLE ACCESS
  always_ff @(posedge clk) begin
    if (idle_request && table_hit && write && !address[0]) begin
      table_staging <= write_data;
    end
  end

  assign table_write = write;
  assign table_address = address[7:1];
  assign table_wdata = {write_data, table_staging};

  // STEP DIVIDER
  fcg_divider u_divider (
    .clk   (clk),
    .rst   (rst),
    .start (divider_start),
    .ratio (write_data[RATIO_BITS-1:0]),
    .done  (divider_done),
    .step  (divider_step)
  );

  // SHADOW REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < PROCESSES; p++) begin
        shadow_ratio[p] <= RATIO_RESET;
        shadow_step[p] <= STEP_RESET;
        shadow_amplitude[p] <= '0;
        shadow_profile[p] <= '0;
        shadow_seed[p] <= '0;
      end
    end else begin
      if (state == DIVIDE && divider_done && !epoch_pending) begin
        shadow_ratio[process_index] <= write_data[RATIO_BITS-1:0];
        shadow_step[process_index] <= divider_step;
      end
      if (shadow_write) begin
        case (word)
          WORD_AMPLITUDE: shadow_amplitude[process_index] <= write_data[15:0];
          WORD_PROFILE: shadow_profile[process_index] <= write_data[1:0];
          WORD_SEED_LO: shadow_seed[process_index][31:0] <= write_data;
          default: shadow_seed[process_index][63:32] <= write_data;
        endcase
      end
    end
  end

  // A seed write in the cycle of a commit lands after the copy, so its flag
  // must survive the clear.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PROCESSES; p++) begin
      if (rst) begin
        seed_written[p] <= 1'b0;
      end else if (shadow_write && process_index == PROCESS_BITS'(p) && (word == WORD_SEED_LO || word == WORD_SEED_HI)) begin
        seed_written[p] <= 1'b1;
      end else if (commit) begin
        seed_written[p] <= 1'b0;
      end
    end
  end

endmodule
