// ============================================================================
// hz_clock_gate.sv
// Integrated clock gate with reset override
// ============================================================================

module hz_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clk
);

  // The synchronized reset opens the gate, so a synchronous reset reaches
  // every register behind it even when its own enable is low.
  logic open;

  assign open = enable | reset;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
