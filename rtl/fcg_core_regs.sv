// Core side of the APB crossing: top registers and the config bus to the engines.
module fcg_core_regs
  import fcg_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  // crossing, pclk domain
  input  logic                        request_toggle,
  input  logic [3:0]                  request_region,
  input  logic [9:0]                  request_word,
  input  logic                        request_write,
  input  logic [31:0]                 request_wdata,

  // crossing, read by pclk once the toggle has passed
  output logic                        acknowledge_toggle,
  output logic                        response_error,
  output logic [31:0]                 response_rdata,

  // timebase
  input  logic                        start_pulse,
  input  logic                        epoch_accepted,
  input  logic                        epoch_dropped,
  input  logic [4:0]                  status,
  output logic [3*ENGINES-1:0]        map_shadow,

  // config bus
  output logic [ENGINES-1:0]          cfg_req,
  output logic                        cfg_write,
  output logic [9:0]                  cfg_addr,
  output logic [31:0]                 cfg_wdata,
  input  logic [ENGINES-1:0]          cfg_ack,
  input  logic [ENGINES-1:0]          cfg_error,
  input  logic [ENGINES-1:0][31:0]    cfg_rdata
);

  localparam logic [3*ENGINES-1:0] MAP_IDENTITY = 24'hFAC688;
  localparam logic [3:0] BROADCAST = 4'd9;

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_MAP = 10'h001;
  localparam logic [9:0] WORD_MAP_ACTIVE = 10'h002;
  localparam logic [9:0] WORD_STATUS = 10'h003;
  localparam logic [9:0] WORD_EPOCHS = 10'h004;
  localparam logic [9:0] WORD_EPOCHS_DROPPED = 10'h005;
  localparam logic [9:0] WORD_STARTS = 10'h006;

  // REQUEST SYNCHRONIZER
  logic request_sync;

  fcg_sync u_request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_sync)
  );

  // EVENT COUNTERS
  logic [3*ENGINES-1:0] map_active;
  logic [31:0]          epochs;
  logic [31:0]          epochs_dropped;
  logic [31:0]          starts;

  always_ff @(posedge clk) begin
    if (rst) begin
      map_active <= MAP_IDENTITY;
      epochs <= '0;
      epochs_dropped <= '0;
      starts <= '0;
    end else begin
      if (start_pulse) begin
        map_active <= map_shadow;
        starts <= starts + 1'b1;
      end
      if (epoch_accepted) begin
        epochs <= epochs + 1'b1;
      end
      if (epoch_dropped) begin
        epochs_dropped <= epochs_dropped + 1'b1;
      end
    end
  end

  // COMMAND
  // The held request is copied once, in the cycle the toggle is seen, and is
  // stable on the pclk side until the acknowledge returns.
  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    ENGINE,
    RESPOND
  } state_t;

  state_t      state;
  logic [3:0]  command_region;
  logic [9:0]  command_word;
  logic        command_write;
  logic [31:0] command_wdata;

  always_ff @(posedge clk) begin
    if (state == IDLE && request_sync != acknowledge_toggle) begin
      command_region <= request_region;
      command_word <= request_word;
      command_write <= request_write;
      command_wdata <= request_wdata;
    end
  end

  // TOP REGISTERS
  logic [ENGINES-1:0] map_used;
  logic               map_is_permutation;
  logic               top_error;
  logic [31:0]        top_rdata;

  always_comb begin
    map_used = '0;
    for (int lane = 0; lane < ENGINES; lane++) begin
      map_used[command_wdata[3*lane +: 3]] = 1'b1;
    end
    map_is_permutation = &map_used;
  end

  always_comb begin
    top_error = 1'b0;
    top_rdata = '0;
    case (command_word)
      WORD_ID:             top_rdata = {16'h4643, 8'(ENGINES), 8'(PROCESSES)};
      WORD_MAP:            top_rdata = 32'(map_shadow);
      WORD_MAP_ACTIVE:     top_rdata = 32'(map_active);
      WORD_STATUS:         top_rdata = 32'(status);
      WORD_EPOCHS:         top_rdata = epochs;
      WORD_EPOCHS_DROPPED: top_rdata = epochs_dropped;
      WORD_STARTS:         top_rdata = starts;
      default:             top_error = 1'b1;
    endcase
    if (command_write) begin
      top_error = command_word != WORD_MAP || !map_is_permutation;
      top_rdata = '0;
    end
  end

  // ENGINE RESPONSES
  // Each engine's answer is registered next to that engine first. The engines
  // span the die, and one cycle can't carry an answer across it and through
  // the selection as well.
  logic [ENGINES-1:0]       answer_ack;
  logic [ENGINES-1:0]       answer_error;
  logic [ENGINES-1:0][31:0] answer_rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      answer_ack <= '0;
    end else begin
      answer_ack <= cfg_ack;
    end
    answer_error <= cfg_error;
    answer_rdata <= cfg_rdata;
  end

  logic [ENGINES-1:0] target;
  logic [ENGINES-1:0] answered;
  logic [ENGINES-1:0] engine_ack;
  logic [ENGINES-1:0] engine_error;
  logic [31:0]        engine_rdata;
  logic [31:0]        picked_rdata;

  always_comb begin
    picked_rdata = '0;
    for (int e = 0; e < ENGINES; e++) begin
      picked_rdata |= answer_rdata[e] & {32{target[e] & answer_ack[e]}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_ack <= '0;
    end else begin
      engine_ack <= answer_ack & target;
    end
    engine_error <= answer_error;
    engine_rdata <= picked_rdata;
  end

  // ACCESS SEQUENCE
  logic        result_error;
  logic [31:0] result_rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      target <= '0;
      cfg_req <= '0;
      map_shadow <= MAP_IDENTITY;
    end else begin
      cfg_req <= '0;
      case (state)
        IDLE: begin
          if (request_sync != acknowledge_toggle) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          answered <= '0;
          result_error <= 1'b0;
          result_rdata <= '0;
          if (command_region == '0) begin
            result_error <= top_error;
            result_rdata <= top_rdata;
            if (command_write && !top_error) begin
              map_shadow <= command_wdata[3*ENGINES-1:0];
            end
            state <= RESPOND;
          end else if (command_region == BROADCAST && command_write) begin
            target <= '1;
            cfg_req <= '1;
            state <= ENGINE;
          end else if (command_region < BROADCAST) begin
            target <= ENGINES'(1) << (command_region - 1'b1);
            cfg_req <= ENGINES'(1) << (command_region - 1'b1);
            state <= ENGINE;
          end else begin
            result_error <= 1'b1;
            state <= RESPOND;
          end
        end
        ENGINE: begin
          answered <= answered | engine_ack;
          result_error <= result_error | |(engine_ack & engine_error);
          result_rdata <= result_rdata | engine_rdata;
          if ((answered | engine_ack) == target) begin
            target <= '0;
            state <= RESPOND;
          end
        end
        RESPOND: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      cfg_write <= command_write;
      cfg_addr <= command_word;
      cfg_wdata <= command_wdata;
    end
  end

  // ACKNOWLEDGE
  // In reset the acknowledge follows the request, so an access that arrives
  // or was under way is answered with an error and is never performed later.
  // The response is written only together with a change of the toggle.
  always_ff @(posedge clk) begin
    if (rst) begin
      if (request_sync != acknowledge_toggle) begin
        acknowledge_toggle <= request_sync;
        response_error <= 1'b1;
        response_rdata <= '0;
      end
    end else if (state == RESPOND) begin
      acknowledge_toggle <= !acknowledge_toggle;
      response_error <= result_error;
      response_rdata <= result_error || command_write ? '0 : result_rdata;
    end
  end

endmodule
