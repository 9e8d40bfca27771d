// ============================================================================
// hz_scoreboard.sv
// Banked ownership scoreboard of in-flight fragments
// ============================================================================

module hz_scoreboard
  import hz_pkg::*;
#(
  parameter int SB_ENTRIES_PER_BANK = 16
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [8:0]  head_index,
  input  logic [1:0]  head_bank,
  input  logic [15:0] head_mask,
  input  logic        s1_load,
  input  logic        s1_leave,
  input  logic [8:0]  s1_index,
  input  logic [1:0]  s1_bank,
  input  logic [15:0] s1_mask,
  output logic        s1_overlap,
  output logic        s1_bank_full,
  output logic [3:0]  allocated_entry,
  output logic [5:0]  allocated_generation,
  input  logic        cull_release,
  input  logic [1:0]  cull_bank,
  input  logic [3:0]  cull_entry,
  input  logic        retire_valid,
  input  logic [23:0] retire_tag,
  input  logic [2:0]  slice_id,
  output logic        retire_error
);

  localparam int ENTRIES = SB_ENTRIES_PER_BANK;

  logic [ENTRIES-1:0] valid        [BANKS];
  logic [8:0]         tile_index   [BANKS][ENTRIES];
  logic [15:0]        pixel_mask   [BANKS][ENTRIES];
  logic [5:0]         generation   [BANKS][ENTRIES];
  logic [ENTRIES-1:0] allocate     [BANKS];
  logic [ENTRIES-1:0] release_hit  [BANKS];
  logic [ENTRIES-1:0] retire_hit   [BANKS];

  // --------------------------------------------------------------------------
  // Allocation
  // --------------------------------------------------------------------------
  // The lowest free entry is found in every bank ahead of the S1 bank select,
  // which keeps the select off the path to the entry clock gates.
  logic [ENTRIES-1:0] lowest_free [BANKS];
  logic [BANKS-1:0]   bank_full;
  logic [ENTRIES-1:0] s1_lowest_free;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_allocate
    always_comb begin
      logic below_valid;
      below_valid = 1'b1;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        lowest_free[bank][entry] = below_valid & ~valid[bank][entry];
        below_valid              = below_valid & valid[bank][entry];
      end
    end

    assign bank_full[bank] = &valid[bank];
    assign allocate[bank]  = (s1_leave && s1_bank == 2'(bank)) ? lowest_free[bank] : '0;
  end

  assign s1_bank_full   = bank_full[s1_bank];
  assign s1_lowest_free = lowest_free[s1_bank];

  always_comb begin
    allocated_entry      = '0;
    allocated_generation = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (s1_lowest_free[entry]) begin
        allocated_entry      = 4'(entry);
        allocated_generation = generation[s1_bank][entry] + 6'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Retire
  // --------------------------------------------------------------------------
  logic [3:0] tag_entry;
  logic [1:0] tag_bank;
  logic [5:0] tag_generation;
  logic [8:0] tag_index;
  logic [2:0] tag_slice;
  logic       tag_this_slice;

  assign tag_entry      = retire_tag[TAG_ENTRY_LSB +: 4];
  assign tag_bank       = retire_tag[TAG_BANK_LSB +: 2];
  assign tag_generation = retire_tag[TAG_GENERATION_LSB +: GENERATION_BITS];
  assign tag_index      = retire_tag[TAG_INDEX_LSB +: INDEX_BITS];
  assign tag_slice      = retire_tag[TAG_SLICE_LSB +: 3];
  assign tag_this_slice = retire_valid & (tag_slice == slice_id);

  // Every entry compares the tag in parallel, so an entry number at or above
  // SB_ENTRIES_PER_BANK matches nothing and counts as an error.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_retire_bank
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_retire_entry
      assign retire_hit[bank][entry] = tag_this_slice
                                     & (tag_bank == 2'(bank))
                                     & (tag_entry == 4'(entry))
                                     & valid[bank][entry]
                                     & (tile_index[bank][entry] == tag_index)
                                     & (generation[bank][entry] == tag_generation);
    end
  end

  logic retire_matched;

  always_comb begin
    retire_matched = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      retire_matched = retire_matched | (|retire_hit[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      retire_error <= 1'b0;
    end else begin
      retire_error <= retire_valid & ~retire_matched;
    end
  end

  // --------------------------------------------------------------------------
  // Release by retire and by cull
  // --------------------------------------------------------------------------
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_release
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_release_entry
      assign release_hit[bank][entry] = retire_hit[bank][entry]
                                      | (cull_release & (cull_bank == 2'(bank)) & (cull_entry == 4'(entry)));
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic               valid_clock;
    logic [ENTRIES-1:0] bank_valid;

    hz_clock_gate u_valid_gate (
      .clk         (clk),
      .enable      (|allocate[bank] | |release_hit[bank]),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (valid_clock)
    );

    always_ff @(posedge valid_clock) begin
      if (reset) begin
        bank_valid <= '0;
      end else begin
        bank_valid <= (bank_valid | allocate[bank]) & ~release_hit[bank];
      end
    end

    assign valid[bank] = bank_valid;

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
      logic        entry_clock;
      logic [8:0]  entry_index;
      logic [15:0] entry_mask;
      logic [5:0]  entry_generation;

      hz_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (allocate[bank][entry]),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry_index <= s1_index;
        entry_mask  <= s1_mask;
      end

      always_ff @(posedge entry_clock) begin
        if (reset) begin
          entry_generation <= '0;
        end else begin
          entry_generation <= entry_generation + 6'd1;
        end
      end

      assign tile_index[bank][entry] = entry_index;
      assign pixel_mask[bank][entry] = entry_mask;
      assign generation[bank][entry] = entry_generation;
    end
  end

  // --------------------------------------------------------------------------
  // Overlap check of the FIFO head
  // --------------------------------------------------------------------------
  // The head is compared with its bank one cycle before it can enter S1. The
  // fragment leaving S1 in this cycle is not yet in the bank, so it is
  // compared directly and marks the entry it takes. Same index implies same
  // bank, since the bank is a function of the index.
  logic [ENTRIES-1:0] head_hit;
  logic               head_behind_s1;
  logic [ENTRIES-1:0] head_match;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_head
    assign head_hit[entry] = valid[head_bank][entry]
                           & (tile_index[head_bank][entry] == head_index)
                           & (|(pixel_mask[head_bank][entry] & head_mask))
                           & ~release_hit[head_bank][entry];
  end

  assign head_behind_s1 = s1_leave & (s1_index == head_index) & (|(s1_mask & head_mask));
  assign head_match     = head_hit | (head_behind_s1 ? s1_lowest_free : '0);

  // --------------------------------------------------------------------------
  // S1 match vector
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0] s1_match;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_match <= '0;
    end else if (s1_load) begin
      s1_match <= head_match;
    end else begin
      s1_match <= s1_match & ~release_hit[s1_bank];
    end
  end

  assign s1_overlap = |s1_match;

endmodule
