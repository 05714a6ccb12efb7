// One output lane: map mux from the band bus, lane register and skid buffer at the north pins.
module fcg_lane
  import fcg_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                           clk,
  input  logic                           rst,

  // start
  input  logic                           flush,          // discard window after a start
  input  logic                           map_apply,
  input  logic [2:0]                     map_source,

  // band bus
  input  logic [ENGINES-1:0][31:0]       band_gain,
  input  logic [ENGINES-1:0][PROCESS_BITS-1:0] band_proc,
  input  logic [ENGINES-1:0]             band_valid,
  output logic [ENGINES-1:0]             select,         // one-hot source engine
  output logic                           stall,

  // north pins
  output logic [31:0]                    gain_data,
  output logic [5:0]                     gain_pid,
  output logic                           gain_valid,
  input  logic                           gain_ready
);

  localparam int SKID_DEPTH = 6;
  localparam int PID_BITS = 3 + PROCESS_BITS;

  // ACTIVE SOURCE
  logic [2:0] source;

  always_ff @(posedge clk) begin
    if (rst) begin
      source <= 3'(LANE);
      select <= ENGINES'(1) << LANE;
    end else if (map_apply) begin
      source <= map_source;
      select <= ENGINES'(1) << map_source;
    end
  end

  // LANE REGISTER
  logic                    lane_flush;
  logic                    lane_valid;
  logic [31:0]             lane_gain;
  logic [PID_BITS-1:0]     lane_pid;
  logic [31:0]             picked_gain;
  logic [PROCESS_BITS-1:0] picked_proc;

  always_comb begin
    picked_gain = '0;
    picked_proc = '0;
    for (int e = 0; e < ENGINES; e++) begin
      picked_gain |= band_gain[e] & {32{select[e]}};
      picked_proc |= band_proc[e] & {PROCESS_BITS{select[e]}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_flush <= 1'b0;
      lane_valid <= 1'b0;
    end else begin
      lane_flush <= flush;
      lane_valid <= |(band_valid & select);
    end
  end

  always_ff @(posedge clk) begin
    lane_gain <= picked_gain;
    lane_pid <= {source, picked_proc};
  end

  // SKID BUFFER
  // Entry 0 is the head and drives the pins. A pop shifts every entry down by
  // one, so the pin registers never go through a read pointer mux.
  logic [SKID_DEPTH-1:0] entry_valid;
  logic [31:0]           entry_gain [SKID_DEPTH];
  logic [PID_BITS-1:0]   entry_pid  [SKID_DEPTH];
  logic                  push;
  logic                  pop;
  logic [SKID_DEPTH:0]   valid_above;
  logic [SKID_DEPTH-1:0] write_slot;

  assign push = lane_valid && !lane_flush;
  assign pop = entry_valid[0] && gain_ready;
  assign valid_above = {1'b0, entry_valid};

  always_comb begin
    for (int i = 0; i < SKID_DEPTH; i++) begin
      if (pop) begin
        write_slot[i] = push && entry_valid[i] && !valid_above[i + 1];
      end else if (i == 0) begin
        write_slot[i] = push && !entry_valid[0];
      end else begin
        write_slot[i] = push && !entry_valid[i] && entry_valid[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < SKID_DEPTH; i++) begin
        entry_valid[i] <= (pop ? valid_above[i + 1] : entry_valid[i]) || write_slot[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SKID_DEPTH; i++) begin
      if (write_slot[i]) begin
        entry_gain[i] <= lane_gain;
        entry_pid[i] <= lane_pid;
      end else if (pop && i < SKID_DEPTH - 1) begin
        entry_gain[i] <= entry_gain[(i + 1) % SKID_DEPTH];
        entry_pid[i] <= entry_pid[(i + 1) % SKID_DEPTH];
      end
    end
  end

  assign gain_data = entry_gain[0];
  assign gain_pid = entry_pid[0];
  assign gain_valid = entry_valid[0];

  // STALL
  always_ff @(posedge clk) begin
    if (rst) begin
      stall <= 1'b0;
    end else begin
      stall <= entry_valid[0] && !gain_ready;
    end
  end

  // CHECKS
  // The check waits for the first reset, because the skid holds random
  // state at power-up.
  logic reset_seen;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen || rst;
  end

  always @(posedge clk) begin
    if (reset_seen && !rst) begin
      skid_overflow: assert (!(push && !pop && entry_valid[SKID_DEPTH-1]));
    end
  end

endmodule
