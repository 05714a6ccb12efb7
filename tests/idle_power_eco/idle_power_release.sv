// Ends the stall of the engine idle-power bench inside the freeze, so the held gains drain before the window.
`timescale 1ns/1ps
module idle_power_release (
  input logic core_clk,
  input int   run_cycle,
  input int   freeze_at,
  input int   stall_at,
  input int   window_at,
  input logic out_ready,
  input logic out_valid
);

  int release_at = -1;                               // run cycle that raises out_ready, never if negative
  int drained_at = -1;

  initial begin
    void'($value$plusargs("release_at=%d", release_at));
    if (release_at >= 0) begin
      idle_power_tb.wait_run_cycle(0);
      if (freeze_at < 0 || stall_at < freeze_at || release_at <= stall_at || release_at >= window_at) begin
        $display("idle_power_tb: FAIL, release in run cycle %0d is not between a stall from the freeze and the window",
                 release_at);
        idle_power_tb.errors++;
      end

      // release
      idle_power_tb.wait_run_cycle(release_at);
      if (out_ready || !out_valid) begin
        $display("idle_power_tb: FAIL, no gain held by the stall at the release");
        idle_power_tb.errors++;
      end
      idle_power_tb.drive_edge();
      idle_power_tb.out_ready = 1'b1;
      $display("idle_power_tb: out_ready high again from cycle %0d", idle_power_tb.cycle);

      // drain
      while (out_valid && run_cycle < window_at) @(negedge core_clk);
      if (!out_valid) drained_at = run_cycle;
      idle_power_tb.wait_run_cycle(window_at);
      if (out_valid || drained_at < 0) begin
        $display("idle_power_tb: FAIL, out_valid still high where the window opens");
        idle_power_tb.errors++;
      end else begin
        $display("idle_power_tb: stall released, gains drained by run cycle %0d", drained_at);
      end
    end
  end

endmodule

bind idle_power_tb idle_power_release u_release (
  .core_clk  (core_clk),
  .run_cycle (run_cycle),
  .freeze_at (freeze_at),
  .stall_at  (stall_at),
  .window_at (window_at),
  .out_ready (out_ready),
  .out_valid (out_valid)
);
