// ============================================================================
// hz_sync.sv
// Two-stage synchronizer for one bit
// ============================================================================

module hz_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic reset,
  input  logic async_in,
  output logic sync_out
);

  logic first;
  logic second;

  always_ff @(posedge clk) begin
    if (reset) begin
      first  <= RESET_VALUE;
      second <= RESET_VALUE;
    end else begin
      first  <= async_in;
      second <= first;
    end
  end

  assign sync_out = second;

endmodule
