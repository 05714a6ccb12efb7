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
  localparam int OCCUPANCY_BITS = $clog2(SKID_DEPTH + 1);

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
  // Circular buffer. A push writes only the entry at the write pointer and no
  // entry ever moves, so gain_ready reaches the read pointer, the occupancy,
  // the pin select and the stall but no entry enable.
  logic [SKID_DEPTH-1:0]           write_pointer;  // one-hot
  logic [SKID_DEPTH-1:0]           read_pointer;   // one-hot
  logic [OCCUPANCY_BITS-1:0]       occupancy;
  logic [31:0]                     entry_gain [SKID_DEPTH];
  logic [PID_BITS-1:0]             entry_pid  [SKID_DEPTH];
  logic                            push;
  logic                            pop;

  assign push = lane_valid && !lane_flush;
  assign pop = gain_valid && gain_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= SKID_DEPTH'(1);
      read_pointer <= SKID_DEPTH'(1);
      occupancy <= '0;
      gain_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= {write_pointer[SKID_DEPTH-2:0], write_pointer[SKID_DEPTH-1]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[SKID_DEPTH-2:0], read_pointer[SKID_DEPTH-1]};
      end
      if (push && !pop) begin
        occupancy <= occupancy + 1'b1;
      end else if (pop && !push) begin
        occupancy <= occupancy - 1'b1;
      end
      gain_valid <= push || occupancy > 1 || (occupancy == 1 && !pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SKID_DEPTH; i++) begin
      if (push && write_pointer[i]) begin
        entry_gain[i] <= lane_gain;
        entry_pid[i] <= lane_pid;
      end
    end
  end

  always_comb begin
    gain_data = '0;
    gain_pid = '0;
    for (int i = 0; i < SKID_DEPTH; i++) begin
      gain_data |= entry_gain[i] & {32{read_pointer[i]}};
      gain_pid |= entry_pid[i] & {PID_BITS{read_pointer[i]}};
    end
  end

  // STALL
  always_ff @(posedge clk) begin
    if (rst) begin
      stall <= 1'b0;
    end else begin
      stall <= gain_valid && !gain_ready;
    end
  end

  // CHECKS
  // A push into a full buffer without a pop would overwrite the head. The
  // check waits for the first reset, because the skid holds random state at
  // power-up.
  logic reset_seen;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen || rst;
  end

  always @(posedge clk) begin
    if (reset_seen && !rst) begin
      skid_overflow: assert (!(push && !pop && occupancy == OCCUPANCY_BITS'(SKID_DEPTH)));
    end
  end

endmodule
