// Shifts a random pattern through the top chains, one scan clock at a time.
`timescale 1ns/1ps
module scan_shift_top_tb;

  localparam int CHAINS = 35;

  logic              core_clk = 1'b0;
  logic              pclk = 1'b0;
  logic              core_shift = 1'b0;
  logic              apb_shift = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [63:0]       flips;
  wire  [CHAINS-1:0] scan_out;
  integer            core_cycles;
  integer            apb_cycles;
  integer            seed;
  integer            trace;
  string             trace_name;

  // CLOCKS
  // Both clocks shift at the 5 ns period of the shift-mode constraints. Each
  // runs only in its own phase and stops low, so a chain that holds a flop of
  // the other clock cannot pass.
  always #2.5 if (core_shift) core_clk = ~core_clk;
  always #2.5 if (apb_shift) pclk = ~pclk;

  // FUNCTIONAL INPUTS AT IDLE
  ebino_fcg dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .pclk       (pclk),
    .presetn    (1'b1),
    .paddr      (16'd0),
    .psel       (1'b0),
    .penable    (1'b0),
    .pwrite     (1'b0),
    .pwdata     (32'd0),
    .pstrb      (4'd0),
    .pprot      (3'd0),
    .prdata     (),
    .pready     (),
    .pslverr    (),
    .seq_start  (1'b0),
    .seq_freeze (1'b0),
    .seq_epoch  (1'b0),
    .gain_data  (),
    .gain_pid   (),
    .gain_valid (),
    .gain_ready (8'hff),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // SHIFT AND RECORD
  // Line n of a phase holds the outputs after n edges of its clock and the
  // inputs that edge n + 1 takes. The first line is written before the clock
  // starts, 1 ns off the clock grid.
  // Each input flips with a chance of 1/8 per cycle. Fewer transitions cut the
  // switching in the functional logic and the run time about threefold, and
  // the window after the longest chain still holds some 50 per chain.
  task automatic shift(input string clock, input integer cycles);
    #1;
    for (int n = 0; n < cycles; n++) begin
      if (n > 0 && clock == "core_clk") @(negedge core_clk);
      if (n > 0 && clock == "pclk") @(negedge pclk);
      flips = '1;
      repeat (3) flips &= {$random(seed), $random(seed)};
      scan_in ^= flips[CHAINS-1:0];
      $fdisplay(trace, "%s %0d %b %b", clock, n, scan_out, scan_in);
      if (n == 0 && clock == "core_clk") core_shift = 1'b1;
      if (n == 0 && clock == "pclk") apb_shift = 1'b1;
    end
    core_shift = 1'b0;
    apb_shift = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("core_cycles=%d", core_cycles)) core_cycles = 2400;
    if (!$value$plusargs("apb_cycles=%d", apb_cycles)) apb_cycles = 500;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("trace=%s", trace_name)) trace_name = "scan_shift_top.trace";
    trace = $fopen(trace_name, "w");

    shift("core_clk", core_cycles);
    shift("pclk", apb_cycles);

    $fclose(trace);
    $finish;
  end

endmodule
