// ============================================================================
// hz_table_clear.sv
// Table clear after reset and on request
// ============================================================================

module hz_table_clear (
  input  logic        clk,
  input  logic        reset,
  input  logic        clear_request,
  input  logic        clear_far,
  input  logic        pipeline_empty,
  output logic        clear_active,
  output logic [6:0]  clear_row,
  output logic [63:0] clear_word,
  output logic        clear_done,
  output logic        grant_credits
);

  logic draining;
  logic far;
  logic after_reset;

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // A request drains S1 to S4 first, so that no fragment reads or writes an
  // entry while it is cleared. Requests during a clear are ignored.
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_active  <= 1'b1;
      draining      <= 1'b0;
      clear_row     <= '0;
      far           <= 1'b0;
      after_reset   <= 1'b1;
      clear_done    <= 1'b0;
      grant_credits <= 1'b0;
    end else begin
      clear_done    <= 1'b0;
      grant_credits <= 1'b0;
      if (clear_active) begin
        clear_row <= clear_row + 7'd1;
        if (clear_row == 7'd127) begin
          clear_active  <= 1'b0;
          after_reset   <= 1'b0;
          clear_done    <= 1'b1;
          grant_credits <= after_reset;
        end
      end else if (draining) begin
        if (pipeline_empty) begin
          draining     <= 1'b0;
          clear_active <= 1'b1;
        end
      end else if (clear_request) begin
        draining <= 1'b1;
        far      <= clear_far;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Cleared entry
  // --------------------------------------------------------------------------
  // Fields from the top are mask, aux, min and max. After reset min is 0,
  // which disables trivial accept, because the depth buffer outside keeps
  // its contents across a reset of this unit.
  assign clear_word = {16'h0000, 16'h0000, {16{far}}, 16'hFFFF};

endmodule
