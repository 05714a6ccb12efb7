// Root clock gate of the engine, one ASAP7 integrated clock-gating cell.
module fcg_clock_gate (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  // The cell is instantiated by name so that synthesis keeps it as the root
  // of the gated tree instead of mapping a latch and an AND gate.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (CLK),
    .ENA  (ENA),
    .SE   (SE),
    .GCLK (GCLK)
  );

endmodule
