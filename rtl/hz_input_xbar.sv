// ============================================================================
// hz_input_xbar.sv
// Age-ordered raster-to-slice crossbar with credits
// ============================================================================

module hz_input_xbar
  import hz_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       reset,
  input  logic [RASTER_PORTS-1:0][1:0]               slot_valid,
  input  logic [RASTER_PORTS-1:0][1:0][2:0]          slot_slice,
  input  logic [RASTER_PORTS-1:0][1:0]               slot_push,
  input  logic [RASTER_PORTS-1:0]                    head_slot,
  input  logic [RASTER_PORTS-1:0][FRAGMENT_BITS-1:0] head_data,
  output logic [RASTER_PORTS-1:0]                    pop,
  output logic [SLICES-1:0]                          slice_valid,
  output logic [SLICES-1:0][FRAGMENT_BITS-1:0]       slice_data,
  input  logic [SLICES-1:0]                          credit_return,
  output logic                                       credits_full
);

  localparam int ENTRIES      = 2 * RASTER_PORTS;
  localparam int PAIRS        = ENTRIES * (ENTRIES - 1) / 2;
  localparam int CREDIT_BITS  = $clog2(INPUT_FIFO_DEPTH + 1);

  // Entry e is slot e % 2 of raster port e / 2
  logic [ENTRIES-1:0]                                entry_valid;
  logic [ENTRIES-1:0]                                entry_push;
  logic [ENTRIES-1:0]                                entry_head;
  logic [ENTRIES-1:0][2:0]                           entry_slice;
  logic [PAIRS-1:0]                                  age;
  logic [ENTRIES-1:0][ENTRIES-1:0]                   older;
  logic [SLICES-1:0][ENTRIES-1:0]                    candidate;
  logic [SLICES-1:0][ENTRIES-1:0]                    winner;
  logic [SLICES-1:0][RASTER_PORTS-1:0]               grant;
  logic [SLICES-1:0]                                 credit_available;
  logic [SLICES-1:0][CREDIT_BITS-1:0]                credit_count;
  logic [SLICES-1:0]                                 slice_full;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    assign entry_valid[e] = slot_valid[e/2][e%2];
    assign entry_push[e]  = slot_push[e/2][e%2];
    assign entry_slice[e] = slot_slice[e/2][e%2];
    assign entry_head[e]  = head_slot[e/2] == 1'(e % 2);
  end

  // --------------------------------------------------------------------------
  // Age matrix
  // --------------------------------------------------------------------------
  // Bit pair_index(i, j) of age (i < j) is 1 when entry i is older than
  // entry j. An entry pushed now is younger than every stored entry, and of
  // two entries pushed in one cycle the lower raster port is older, which for
  // i < j is entry i.
  function automatic int pair_index(input int i, input int j);
    return i * (2 * ENTRIES - i - 1) / 2 + (j - i - 1);
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      age <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        for (int j = i + 1; j < ENTRIES; j++) begin
          age[pair_index(i, j)] <= entry_push[j] | (~entry_push[i] & age[pair_index(i, j)]);
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (i < j) begin
          older[i][j] = age[pair_index(i, j)];
        end else if (i > j) begin
          older[i][j] = ~age[pair_index(j, i)];
        end else begin
          older[i][j] = 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Per-slice grant
  // --------------------------------------------------------------------------
  // Slice s goes to the oldest entry that names it, and only when that entry
  // is the head of its port, so every slice receives in acceptance order.
  for (genvar s = 0; s < SLICES; s++) begin : g_grant

    for (genvar e = 0; e < ENTRIES; e++) begin : g_candidate
      assign candidate[s][e] = entry_valid[e] & (entry_slice[e] == 3'(s));
    end

    for (genvar e = 0; e < ENTRIES; e++) begin : g_winner
      logic [ENTRIES-1:0] older_than_e;

      for (genvar f = 0; f < ENTRIES; f++) begin : g_older
        assign older_than_e[f] = older[f][e];
      end

      assign winner[s][e] = candidate[s][e] & ~|(candidate[s] & older_than_e) & entry_head[e] & credit_available[s];
    end

    for (genvar p = 0; p < RASTER_PORTS; p++) begin : g_port
      assign grant[s][p] = winner[s][2*p] | winner[s][2*p+1];
    end

    assign slice_valid[s] = |grant[s];

    always_comb begin
      slice_data[s] = '0;
      for (int p = 0; p < RASTER_PORTS; p++) begin
        slice_data[s] = slice_data[s] | ({FRAGMENT_BITS{grant[s][p]}} & head_data[p]);
      end
    end

  end

  always_comb begin
    pop = '0;
    for (int s = 0; s < SLICES; s++) begin
      pop = pop | grant[s];
    end
  end

  // --------------------------------------------------------------------------
  // Input FIFO credits
  // --------------------------------------------------------------------------
  // A credit returning in this cycle is spent at once.
  for (genvar s = 0; s < SLICES; s++) begin : g_credit

    assign credit_available[s] = (credit_count[s] != '0) | credit_return[s];
    assign slice_full[s]       = credit_count[s] == CREDIT_BITS'(INPUT_FIFO_DEPTH);

    always_ff @(posedge clk) begin
      if (reset) begin
        credit_count[s] <= '0;
      end else begin
        credit_count[s] <= credit_count[s] + CREDIT_BITS'(credit_return[s]) - CREDIT_BITS'(slice_valid[s]);
      end
    end

  end

  assign credits_full = &slice_full;

endmodule
