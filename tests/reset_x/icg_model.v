// Behavioural model of the ASAP7 clock gate used as the engine's root gate.
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latch;

  // The latch is open while CLK is low, so GCLK never glitches. An unknown
  // enable makes GCLK unknown while CLK is high, as in silicon.
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
