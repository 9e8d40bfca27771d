// ============================================================================
// hz_plane_eval.sv
// Depth bounds of a fragment over its covered pixels
// ============================================================================

module hz_plane_eval (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        load,
  input  logic        head_rate_x,
  input  logic        head_rate_y,
  input  logic [3:0]  head_coverage,
  input  logic [23:0] head_dzdx,
  input  logic [23:0] head_dzdy,
  input  logic        advance,
  input  logic [23:0] z0,
  input  logic [23:0] dzdx,
  input  logic [23:0] dzdy,
  output logic [15:0] depth_min,
  output logic [15:0] depth_max
);

  // --------------------------------------------------------------------------
  // Candidate corners of the FIFO head
  // --------------------------------------------------------------------------
  // Each bound of a plane over one coarse pixel sits at the corner that the
  // signs of dzdx and dzdy point to. Among the covered coarse pixels the near
  // one wins outright, and otherwise only the two that share its row or its
  // column can tie, so two candidates per bound are summed in S1 and compared
  // in S2. Candidates 0 and 1 bound the minimum, 2 and 3 the maximum.
  //
  // The choice is made on the FIFO head and registered as it enters S1, so
  // that S1 holds only the sums.
  logic [1:0] head_multiple_x [4];
  logic [1:0] head_multiple_y [4];

  for (genvar bound = 0; bound < 2; bound++) begin : g_bound
    localparam logic IS_MAX = (bound == 1);

    logic near_column;
    logic near_row;
    logic near_covered;
    logic row_far_covered;
    logic column_far_covered;

    assign near_column        = head_dzdx[23] ^ IS_MAX;
    assign near_row           = head_dzdy[23] ^ IS_MAX;
    assign near_covered       = head_coverage[{near_row, near_column}];
    assign row_far_covered    = head_coverage[{~near_row, near_column}];
    assign column_far_covered = head_coverage[{near_row, ~near_column}];

    for (genvar choice = 0; choice < 2; choice++) begin : g_choice
      logic column_flip;
      logic row_flip;
      logic column;
      logic row;

      if (choice == 0) begin : g_row_first
        assign column_flip = ~near_covered & ~row_far_covered;
        assign row_flip    = ~near_covered & (row_far_covered | ~column_far_covered);
      end else begin : g_column_first
        assign column_flip = ~near_covered & (column_far_covered | ~row_far_covered);
        assign row_flip    = ~near_covered & ~column_far_covered;
      end

      assign column = near_column ^ column_flip;
      assign row    = near_row ^ row_flip;

      // Pixel offset from the footprint origin, in steps
      assign head_multiple_x[2 * bound + choice] = {head_rate_x & column, head_rate_x ? near_column : column};
      assign head_multiple_y[2 * bound + choice] = {head_rate_y & row, head_rate_y ? near_row : row};
    end
  end

  // --------------------------------------------------------------------------
  // Triple steps of the FIFO head
  // --------------------------------------------------------------------------
  // Three steps are formed on the FIFO head, so that each term in S1 is a
  // plain select and S1 adds only three operands.
  logic [26:0] head_step_x;
  logic [26:0] head_step_y;
  logic [26:0] head_triple_x;
  logic [26:0] head_triple_y;

  assign head_step_x   = {{3{head_dzdx[23]}}, head_dzdx};
  assign head_step_y   = {{3{head_dzdy[23]}}, head_dzdy};
  assign head_triple_x = head_step_x + {head_step_x[25:0], 1'b0};
  assign head_triple_y = head_step_y + {head_step_y[25:0], 1'b0};

  // --------------------------------------------------------------------------
  // S1 registers
  // --------------------------------------------------------------------------
  logic        hold_clock;
  logic [1:0]  multiple_x [4];
  logic [1:0]  multiple_y [4];
  logic [26:0] triple_x;
  logic [26:0] triple_y;

  hz_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (load),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    for (int candidate = 0; candidate < 4; candidate++) begin
      multiple_x[candidate] <= head_multiple_x[candidate];
      multiple_y[candidate] <= head_multiple_y[candidate];
    end
    triple_x <= head_triple_x;
    triple_y <= head_triple_y;
  end

  // --------------------------------------------------------------------------
  // S1 candidate sums
  // --------------------------------------------------------------------------
  logic [26:0] origin;
  logic [26:0] step_x;
  logic [26:0] step_y;
  logic [26:0] corner_depth [4];

  assign origin = {3'b000, z0};
  assign step_x = {{3{dzdx[23]}}, dzdx};
  assign step_y = {{3{dzdy[23]}}, dzdy};

  function automatic logic [26:0] step_multiple(logic [1:0] multiple, logic [26:0] step, logic [26:0] triple);
    case (multiple)
      2'd0:    return '0;
      2'd1:    return step;
      2'd2:    return {step[25:0], 1'b0};
      default: return triple;
    endcase
  endfunction

  for (genvar candidate = 0; candidate < 4; candidate++) begin : g_candidate
    logic [26:0] term_x;
    logic [26:0] term_y;
    logic [26:0] sum;
    logic [26:0] carry;

    assign term_x = step_multiple(multiple_x[candidate], step_x, triple_x);
    assign term_y = step_multiple(multiple_y[candidate], step_y, triple_y);

    // Carry-save step ahead of one adder
    assign sum   = origin ^ term_x ^ term_y;
    assign carry = ((origin & term_x) | (origin & term_y) | (term_x & term_y)) << 1;

    assign corner_depth[candidate] = sum + carry;
  end

  // --------------------------------------------------------------------------
  // S2 registers
  // --------------------------------------------------------------------------
  // Only the bits above the conversion shift are kept. The shift rounds
  // down, which is monotone, so the minimum and maximum of the shifted
  // candidates equal the shifted minimum and maximum.
  logic        stage_clock;
  logic [26:8] candidate_depth [4];

  hz_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    for (int candidate = 0; candidate < 4; candidate++) begin
      candidate_depth[candidate] <= corner_depth[candidate][26:8];
    end
  end

  // --------------------------------------------------------------------------
  // S2 bounds, clamp and conversion
  // --------------------------------------------------------------------------
  logic [26:8] bound_min;
  logic [26:8] bound_max;

  assign bound_min = ($signed(candidate_depth[0]) < $signed(candidate_depth[1])) ? candidate_depth[0] : candidate_depth[1];
  assign bound_max = ($signed(candidate_depth[2]) > $signed(candidate_depth[3])) ? candidate_depth[2] : candidate_depth[3];

  // Clamping after the minimum and maximum gives the same result as clamping
  // every pixel, because the clamp is monotone.
  function automatic logic [15:0] stored_depth(logic [26:8] depth);
    if (depth[26]) begin
      return 16'h0000;
    end
    if (|depth[25:24]) begin
      return 16'hFFFF;
    end
    return depth[23:8];
  endfunction

  assign depth_min = stored_depth(bound_min);
  assign depth_max = stored_depth(bound_max);

endmodule
