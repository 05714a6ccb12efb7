// Ends the stall of the top idle-power bench inside the freeze, so the held gains drain before the window.
`timescale 1ns/1ps
module idle_power_top_release (
  input logic       core_clk,
  input int         run_cycle,
  input int         freeze_at,
  input int         stall_at,
  input int         window_at,
  input logic [7:0] stall_lanes,
  input logic [7:0] gain_ready,
  input logic [7:0] gain_valid
);

  int release_at = -1;                               // run cycle that raises gain_ready, never if negative
  int drained_at = -1;

  initial begin
    void'($value$plusargs("release_at=%d", release_at));
    if (release_at >= 0) begin
      idle_power_top_tb.wait_run_cycle(0);
      if (freeze_at < 0 || stall_at < freeze_at || release_at <= stall_at || release_at >= window_at
          || stall_lanes == '0) begin
        $display("idle_power_top_tb: FAIL, release in run cycle %0d is not between a stall from the freeze and the window",
                 release_at);
        idle_power_top_tb.errors++;
      end

      // release
      idle_power_top_tb.wait_run_cycle(release_at);
      if ((stall_lanes & (gain_ready | ~gain_valid)) != '0) begin
        $display("idle_power_top_tb: FAIL, lanes %02h hold no gain at the release", stall_lanes & (gain_ready | ~gain_valid));
        idle_power_top_tb.errors++;
      end
      idle_power_top_tb.drive_edge();
      idle_power_top_tb.gain_ready = '1;
      $display("idle_power_top_tb: gain_ready %02h again from cycle %0d", idle_power_top_tb.gain_ready,
               idle_power_top_tb.cycle);

      // drain
      while ((gain_valid & stall_lanes) != '0 && run_cycle < window_at) @(negedge core_clk);
      if ((gain_valid & stall_lanes) == '0) drained_at = run_cycle;
      idle_power_top_tb.wait_run_cycle(window_at);
      if ((gain_valid & stall_lanes) != '0 || drained_at < 0) begin
        $display("idle_power_top_tb: FAIL, lanes %02h still valid where the window opens", gain_valid & stall_lanes);
        idle_power_top_tb.errors++;
      end else begin
        $display("idle_power_top_tb: stall released, gains drained by run cycle %0d", drained_at);
      end
    end
  end

endmodule

bind idle_power_top_tb idle_power_top_release u_release (
  .core_clk    (core_clk),
  .run_cycle   (run_cycle),
  .freeze_at   (freeze_at),
  .stall_at    (stall_at),
  .window_at   (window_at),
  .stall_lanes (stall_lanes),
  .gain_ready  (gain_ready),
  .gain_valid  (gain_valid)
);
