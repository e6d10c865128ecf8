// ============================================================================
// clock_gate.sv    Integrated clock gate for one register group
// ============================================================================

// The gated clock follows clk while en, latched through the low phase of clk,
// is high. test_en opens the gate in scan shift, so every flop behind it
// shifts. Callers put their domain's synchronized reset into en, because the
// registers behind the gate take reset synchronously and need an edge for it.
module clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (en),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
