// Band registers beside the engines and the eight output lanes.
module fcg_crossbar
  import fcg_pkg::*;
(
  input  logic                                 clk,
  input  logic [ENGINES-1:0]                   band_rst,       // one copy per engine band
  input  logic [ENGINES-1:0]                   lane_rst,       // one copy per lane

  // timebase and map
  input  logic                                 flush,
  input  logic                                 map_apply,
  input  logic [3*ENGINES-1:0]                 map_shadow,

  // engines
  input  logic [ENGINES-1:0][31:0]             out_gain,
  input  logic [ENGINES-1:0][PROCESS_BITS-1:0] out_proc,
  input  logic [ENGINES-1:0]                   out_valid,
  output logic [ENGINES-1:0]                   out_ready,

  // north pins
  output logic [32*ENGINES-1:0]                gain_data,
  output logic [6*ENGINES-1:0]                 gain_pid,
  output logic [ENGINES-1:0]                   gain_valid,
  input  logic [ENGINES-1:0]                   gain_ready
);

  // BAND REGISTERS
  logic [ENGINES-1:0]                   band_flush;
  logic [ENGINES-1:0]                   ready_sent;     // out_ready as the engine saw it last cycle
  logic [ENGINES-1:0]                   take;
  logic [ENGINES-1:0]                   band_valid;
  logic [ENGINES-1:0][31:0]             band_gain;
  logic [ENGINES-1:0][PROCESS_BITS-1:0] band_proc;

  assign take = out_valid & ready_sent;

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (band_rst[e]) begin
        band_flush[e] <= 1'b0;
        ready_sent[e] <= 1'b1;
        band_valid[e] <= 1'b0;
      end else begin
        band_flush[e] <= flush;
        ready_sent[e] <= out_ready[e];
        band_valid[e] <= take[e] && !band_flush[e];
      end
    end
  end

  // Loaded only with out_valid, so the data holds while the engine is idle.
  // Every reader qualifies it by band_valid, which follows a cycle with
  // out_valid high.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (out_valid[e]) begin
        band_gain[e] <= out_gain[e];
        band_proc[e] <= out_proc[e];
      end
    end
  end

  // LANES
  logic [ENGINES-1:0][ENGINES-1:0] lane_select;
  logic [ENGINES-1:0]              lane_stall;

  for (genvar lane = 0; lane < ENGINES; lane++) begin : lanes
    fcg_lane #(
      .LANE (lane)
    ) u_lane (
      .clk        (clk),
      .rst        (lane_rst[lane]),
      .flush      (flush),
      .map_apply  (map_apply),
      .map_source (map_shadow[3*lane +: 3]),
      .band_gain  (band_gain),
      .band_proc  (band_proc),
      .band_valid (band_valid),
      .select     (lane_select[lane]),
      .stall      (lane_stall[lane]),
      .gain_data  (gain_data[32*lane +: 32]),
      .gain_pid   (gain_pid[6*lane +: 6]),
      .gain_valid (gain_valid[lane]),
      .gain_ready (gain_ready[lane])
    );
  end

  // STALL RETURN
  // The stall of each lane goes back to the engine that feeds it, so the
  // select matrix is read by column here.
  logic [ENGINES-1:0] engine_stalled;

  always_comb begin
    engine_stalled = '0;
    for (int e = 0; e < ENGINES; e++) begin
      for (int lane = 0; lane < ENGINES; lane++) begin
        engine_stalled[e] |= lane_stall[lane] & lane_select[lane][e];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (band_rst[e]) begin
        out_ready[e] <= 1'b1;
      end else begin
        out_ready[e] <= !engine_stalled[e];
      end
    end
  end

endmodule
