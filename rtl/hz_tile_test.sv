// ============================================================================
// hz_tile_test.sv
// Tile test and entry update with same-tile forwarding
// ============================================================================

module hz_tile_test
  import hz_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             s2_valid,
  input  logic [8:0]       s2_index,
  input  logic [1:0]       s2_bank,
  input  logic [15:0]      s2_mask,
  input  logic             s2_zwrite,
  input  logic [15:0]      s2_depth_min,
  input  logic [15:0]      s2_depth_max,
  output logic [3:0]       read_enable,
  output logic [6:0]       read_row,
  input  logic [3:0][63:0] read_data,
  output logic             s3_valid,
  output logic             s4_valid,
  output logic             s4_culled,
  output logic             s4_accepted,
  output logic             s4_passed,
  output logic [8:0]       s4_index,
  output logic [1:0]       s4_bank,
  output logic [15:0]      s4_mask,
  output logic             s4_zwrite,
  output logic [3:0]       write_enable,
  output logic [6:0]       write_row,
  output logic [63:0]      write_data
);

  logic [8:0]  s3_index;
  logic [63:0] s4_data;
  logic [63:0] last_data;

  // --------------------------------------------------------------------------
  // S2 entry source and table read
  // --------------------------------------------------------------------------
  // The read at the end of S2 misses the update of the fragment now in S3,
  // which lands two edges later, and that of the fragment now in S4, which
  // lands on the same edge as the read. Both are taken from their registers
  // instead, the younger first.
  logic       from_s4_next;
  logic       from_last_next;
  logic       from_table_next;

  assign from_s4_next    = s3_valid & (s3_index == s2_index);
  assign from_last_next  = s4_valid & (s4_index == s2_index) & ~from_s4_next;
  assign from_table_next = ~from_s4_next & ~from_last_next;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_read_enable
    assign read_enable[bank] = s2_valid & from_table_next & (s2_bank == 2'(bank));
  end

  assign read_row = {s2_index[8:4], s2_index[3:2]};

  // --------------------------------------------------------------------------
  // S3 registers
  // --------------------------------------------------------------------------
  logic        s3_clock;
  logic [1:0]  s3_bank;
  logic [15:0] s3_mask;
  logic        s3_zwrite;
  logic [15:0] s3_depth_min;
  logic [15:0] s3_depth_max;
  logic [3:0]  s3_from_table;
  logic        s3_from_s4;
  logic        s3_from_last;

  hz_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (s3_clock)
  );

  always_ff @(posedge s3_clock) begin
    s3_index      <= s2_index;
    s3_bank       <= s2_bank;
    s3_mask       <= s2_mask;
    s3_zwrite     <= s2_zwrite;
    s3_depth_min  <= s2_depth_min;
    s3_depth_max  <= s2_depth_max;
    s3_from_table <= read_enable;
    s3_from_s4    <= from_s4_next;
    s3_from_last  <= from_last_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  // --------------------------------------------------------------------------
  // S3 entry
  // --------------------------------------------------------------------------
  logic [63:0] entry;
  logic [15:0] entry_max;
  logic [15:0] entry_min;
  logic [15:0] entry_aux;
  logic [15:0] entry_mask;

  always_comb begin
    entry = ({64{s3_from_s4}} & s4_data) | ({64{s3_from_last}} & last_data);
    for (int bank = 0; bank < BANKS; bank++) begin
      entry = entry | ({64{s3_from_table[bank]}} & read_data[bank]);
    end
  end

  assign entry_max  = entry[ENTRY_MAX_LSB +: STORED_BITS];
  assign entry_min  = entry[ENTRY_MIN_LSB +: STORED_BITS];
  assign entry_aux  = entry[ENTRY_AUX_LSB +: STORED_BITS];
  assign entry_mask = entry[ENTRY_MASK_LSB +: STORED_BITS];

  // --------------------------------------------------------------------------
  // S3 test
  // --------------------------------------------------------------------------
  logic covered;
  logic full;
  logic cull;
  logic accept;
  logic update;

  assign covered = |s3_mask;
  assign full    = &s3_mask;
  assign cull    = ~covered | (s3_depth_min > entry_max);
  assign accept  = ~cull & (s3_depth_max < entry_min);
  assign update  = ~cull & s3_zwrite;

  // --------------------------------------------------------------------------
  // S3 update
  // --------------------------------------------------------------------------
  // The three comparisons behind the new aux run in parallel, so that only
  // one comparator sits between the read data and the S4 register.
  logic        fragment_below_max;
  logic        aux_above_fragment;
  logic        aux_above_max;
  logic        aux_wins;
  logic [15:0] capped_max;
  logic [15:0] merged_aux;
  logic [15:0] merged_min;
  logic [15:0] merged_mask;
  logic        complete;
  logic [63:0] updated_entry;

  assign fragment_below_max = s3_depth_max < entry_max;
  assign aux_above_fragment = entry_aux > s3_depth_max;
  assign aux_above_max      = entry_aux > entry_max;
  assign aux_wins           = fragment_below_max ? aux_above_fragment : aux_above_max;
  assign capped_max         = fragment_below_max ? s3_depth_max : entry_max;
  assign merged_aux         = aux_wins ? entry_aux : capped_max;
  assign merged_min         = (s3_depth_min < entry_min) ? s3_depth_min : entry_min;
  assign merged_mask        = entry_mask | s3_mask;
  assign complete           = &merged_mask;

  always_comb begin
    updated_entry = entry;
    if (update) begin
      updated_entry[ENTRY_MIN_LSB +: STORED_BITS] = merged_min;
      if (full) begin
        updated_entry[ENTRY_MAX_LSB +: STORED_BITS]  = capped_max;
        updated_entry[ENTRY_AUX_LSB +: STORED_BITS]  = '0;
        updated_entry[ENTRY_MASK_LSB +: STORED_BITS] = '0;
      end else if (complete) begin
        updated_entry[ENTRY_MAX_LSB +: STORED_BITS]  = merged_aux;
        updated_entry[ENTRY_AUX_LSB +: STORED_BITS]  = '0;
        updated_entry[ENTRY_MASK_LSB +: STORED_BITS] = '0;
      end else begin
        updated_entry[ENTRY_AUX_LSB +: STORED_BITS]  = merged_aux;
        updated_entry[ENTRY_MASK_LSB +: STORED_BITS] = merged_mask;
      end
    end
  end

  // --------------------------------------------------------------------------
  // S4 registers
  // --------------------------------------------------------------------------
  // s4_data holds the entry as this fragment leaves it, written or not, so
  // that forwarding needs no write flag.
  logic s4_clock;
  logic s4_update;

  hz_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (s3_valid),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (s4_clock)
  );

  always_ff @(posedge s4_clock) begin
    s4_data   <= updated_entry;
    s4_index  <= s3_index;
    s4_bank   <= s3_bank;
    s4_mask   <= s3_mask;
    s4_zwrite <= s3_zwrite;
    s4_update <= update;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s4_valid    <= 1'b0;
      s4_culled   <= 1'b0;
      s4_accepted <= 1'b0;
      s4_passed   <= 1'b0;
    end else begin
      s4_valid    <= s3_valid;
      s4_culled   <= s3_valid & cull;
      s4_accepted <= s3_valid & accept;
      s4_passed   <= s3_valid & ~cull & ~accept;
    end
  end

  // --------------------------------------------------------------------------
  // S4 table write
  // --------------------------------------------------------------------------
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_write_enable
    assign write_enable[bank] = s4_valid & s4_update & (s4_bank == 2'(bank));
  end

  assign write_row  = {s4_index[8:4], s4_index[3:2]};
  assign write_data = s4_data;

  // --------------------------------------------------------------------------
  // Last written entry
  // --------------------------------------------------------------------------
  logic last_clock;

  hz_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (s4_valid),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (last_clock)
  );

  always_ff @(posedge last_clock) begin
    last_data <= s4_data;
  end

endmodule
