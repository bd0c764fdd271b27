// ===========================================================================
// clock_gate_icg.sv : clock gate mapped to the ASAP7 ICG cell
// ===========================================================================

// Synthesis reads this file in place of the behavioural clock gate. The cell
// is the LVT one because LVT is the first flavour of the flow.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_L gate (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
