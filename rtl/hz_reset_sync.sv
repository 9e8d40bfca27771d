// ============================================================================
// hz_reset_sync.sv
// Reset synchronizer with test-mode bypass
// ============================================================================

module hz_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic reset
);

  logic synchronized_n;

  hz_sync u_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (reset_pin_n),
    .sync_out (synchronized_n)
  );

  // Scan controls the reset straight from the pin
  assign reset = test_mode ? ~reset_pin_n : ~synchronized_n;

endmodule
