// ============================================================================
// icg_model.sv    Model of the kit's integrated clock gate for RTL runs
// ============================================================================

// Written from the cell's function: a latch that is open while CLK is low
// holds ENA or SE, and GCLK is CLK and the latch. Only the project's own RTL
// simulations read this file; the sign-off brings its own model of the cell.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_q;

  always_latch begin
    if (!CLK) begin
      open_q = ENA | SE;
    end
  end

  assign GCLK = CLK & open_q;

endmodule
