// ============================================================================
// hz_spine_pipe.sv
// Register stages along the spine
// ============================================================================

module hz_spine_pipe #(
  parameter int STAGES        = 1,
  parameter int WIDTH         = 1,
  parameter int CONTROL_WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // Bits below CONTROL_WIDTH are control (valid, credit, command) and reset
  // to 0. The bits above are datapath and carry no reset.
  logic [STAGES-1:0][CONTROL_WIDTH-1:0] control;

  // Parallel paths that carry the same command (BIST) keep their own
  // registers along the spine, so synthesis must not merge them.
  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      control <= '0;
    end else begin
      control[0] <= data_in[CONTROL_WIDTH-1:0];
      for (int s = 1; s < STAGES; s++) begin
        control[s] <= control[s-1];
      end
    end
  end

  assign data_out[CONTROL_WIDTH-1:0] = control[STAGES-1];

  if (WIDTH > CONTROL_WIDTH) begin : g_data

    logic [STAGES-1:0][WIDTH-1:CONTROL_WIDTH] data;

    always_ff @(posedge clk) begin
      data[0] <= data_in[WIDTH-1:CONTROL_WIDTH];
      for (int s = 1; s < STAGES; s++) begin
        data[s] <= data[s-1];
      end
    end

    assign data_out[WIDTH-1:CONTROL_WIDTH] = data[STAGES-1];

  end

endmodule
