// ============================================================================
// hz_output_queue.sv
// Ordered output queue and credited output port
// ============================================================================

module hz_output_queue
  import hz_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic                     push,
  input  logic [FRAGMENT_BITS-1:0] push_data,
  output logic [2:0]               occupancy,
  input  logic                     out_credit,
  output logic                     out_valid,
  output logic [FRAGMENT_BITS-1:0] out_data
);

  localparam int DEPTH = 4;

  // --------------------------------------------------------------------------
  // Credit port register and counter
  // --------------------------------------------------------------------------
  // The counter starts at zero, and the top returns the size of its landing
  // buffer as credit pulses after reset.
  logic       credit_returned;
  logic [3:0] credits;
  logic       send;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_returned <= 1'b0;
      credits         <= '0;
    end else begin
      credit_returned <= out_credit;
      credits         <= credits + 4'(credit_returned) - 4'(send);
    end
  end

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;

  assign send = (occupancy != 3'd0) & (credits != 4'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      occupancy     <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(push);
      read_pointer  <= read_pointer + 2'(send);
      occupancy     <= occupancy + 3'(push) - 3'(send);
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  logic [FRAGMENT_BITS-1:0] entry [DEPTH];

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic                     entry_clock;
    logic [FRAGMENT_BITS-1:0] stored;

    hz_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 2'(slot)),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= push_data;
    end

    assign entry[slot] = stored;
  end

  // --------------------------------------------------------------------------
  // Output port register
  // --------------------------------------------------------------------------
  logic out_clock;

  hz_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (send),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_data <= entry[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= send;
    end
  end

endmodule
