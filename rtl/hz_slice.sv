// ============================================================================
// hz_slice.sv
// Hardened slice of the coarse depth-test unit
// ============================================================================

module hz_slice
  import hz_pkg::*;
#(
  parameter int SB_ENTRIES_PER_BANK = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     in_valid,
  input  logic [FRAGMENT_BITS-1:0] in_data,
  output logic                     in_credit,
  output logic                     out_valid,
  output logic [FRAGMENT_BITS-1:0] out_data,
  input  logic                     out_credit,
  input  logic                     retire_valid,
  input  logic [TAG_BITS-1:0]      retire_tag,
  input  logic [2:0]               ctl_slice_id,
  input  logic                     ctl_clear,
  input  logic                     ctl_clear_far,
  output logic                     evt_culled,
  output logic                     evt_accepted,
  output logic                     evt_passed,
  output logic                     evt_held,
  output logic                     evt_retire_error,
  output logic                     evt_clear_done,
  input  logic                     bist_enable,
  input  logic                     bist_read,
  input  logic                     bist_write,
  input  logic [ROW_BITS-1:0]      bist_address,
  input  logic                     bist_pattern,
  output logic [BANKS-1:0]         bist_fail,
  input  logic                     scan_en,
  input  logic                     test_mode,
  // Scan chains are stitched by the flow after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]               scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]               scan_out
);

  // --------------------------------------------------------------------------
  // Reset register
  // --------------------------------------------------------------------------
  logic reset;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  logic                port_retire_valid;
  logic [TAG_BITS-1:0] port_retire_tag;
  logic [2:0]          port_slice_id;
  logic                port_clear;
  logic                port_clear_far;
  logic                port_bist_enable;
  logic                port_bist_read;
  logic                port_bist_write;
  logic [ROW_BITS-1:0] port_bist_address;
  logic                port_bist_pattern;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_retire_valid <= 1'b0;
      port_clear        <= 1'b0;
      port_bist_enable  <= 1'b0;
      port_bist_read    <= 1'b0;
      port_bist_write   <= 1'b0;
    end else begin
      port_retire_valid <= retire_valid;
      port_clear        <= ctl_clear;
      port_bist_enable  <= bist_enable;
      port_bist_read    <= bist_read;
      port_bist_write   <= bist_write;
    end
  end

  always_ff @(posedge clk) begin
    port_retire_tag   <= retire_tag;
    port_slice_id     <= ctl_slice_id;
    port_clear_far    <= ctl_clear_far;
    port_bist_address <= bist_address;
    port_bist_pattern <= bist_pattern;
  end

  // --------------------------------------------------------------------------
  // Input FIFO
  // --------------------------------------------------------------------------
  logic        grant_credits;
  logic        s1_load;
  logic        head_valid;
  logic [8:0]  head_index;
  logic [1:0]  head_bank;
  logic [15:0] head_mask;
  logic        head_rate_x;
  logic        head_rate_y;
  logic        head_pos_x;
  logic        head_pos_y;
  logic [3:0]  head_coverage;
  logic        head_zwrite;
  logic [23:0] head_z0;
  logic [23:0] head_dzdx;
  logic [23:0] head_dzdy;
  logic [9:0]  head_quad_id;

  hz_input_fifo u_input_fifo (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_credit     (in_credit),
    .grant_credits (grant_credits),
    .pop           (s1_load),
    .head_valid    (head_valid),
    .head_index    (head_index),
    .head_bank     (head_bank),
    .head_mask     (head_mask),
    .head_rate_x   (head_rate_x),
    .head_rate_y   (head_rate_y),
    .head_pos_x    (head_pos_x),
    .head_pos_y    (head_pos_y),
    .head_coverage (head_coverage),
    .head_zwrite   (head_zwrite),
    .head_z0       (head_z0),
    .head_dzdx     (head_dzdx),
    .head_dzdy     (head_dzdy),
    .head_quad_id  (head_quad_id)
  );

  // --------------------------------------------------------------------------
  // S1 hold register
  // --------------------------------------------------------------------------
  logic        s1_clock;
  logic        s1_valid;
  logic        s1_leave;
  logic [8:0]  s1_index;
  logic [1:0]  s1_bank;
  logic [15:0] s1_mask;
  logic        s1_rate_x;
  logic        s1_rate_y;
  logic        s1_pos_x;
  logic        s1_pos_y;
  logic        s1_zwrite;
  logic [23:0] s1_z0;
  logic [23:0] s1_dzdx;
  logic [23:0] s1_dzdy;
  logic [9:0]  s1_quad_id;

  hz_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (s1_load),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (s1_clock)
  );

  always_ff @(posedge s1_clock) begin
    s1_index    <= head_index;
    s1_bank     <= head_bank;
    s1_mask     <= head_mask;
    s1_rate_x   <= head_rate_x;
    s1_rate_y   <= head_rate_y;
    s1_pos_x    <= head_pos_x;
    s1_pos_y    <= head_pos_y;
    s1_zwrite   <= head_zwrite;
    s1_z0       <= head_z0;
    s1_dzdx     <= head_dzdx;
    s1_dzdy     <= head_dzdy;
    s1_quad_id  <= head_quad_id;
  end

  // --------------------------------------------------------------------------
  // S1 issue
  // --------------------------------------------------------------------------
  // S1 issues only while the fragments in S2 to S4 and the queued ones leave
  // room in the output queue, so that S2 to S4 never stall.
  logic       s1_overlap;
  logic       s1_bank_full;
  logic       clear_active;
  logic       s2_valid;
  logic       s3_valid;
  logic       s4_valid;
  logic [2:0] queue_occupancy;
  logic [2:0] committed;
  logic       queue_room;

  assign committed  = 3'(s2_valid) + 3'(s3_valid) + 3'(s4_valid) + queue_occupancy;
  assign queue_room = (committed < 3'd4);
  assign s1_leave   = s1_valid & ~s1_overlap & ~s1_bank_full & queue_room & ~clear_active;
  assign s1_load    = head_valid & (~s1_valid | s1_leave);

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      evt_held <= 1'b0;
    end else begin
      s1_valid <= s1_load | (s1_valid & ~s1_leave);
      s2_valid <= s1_leave;
      evt_held <= s1_valid & (s1_overlap | s1_bank_full);
    end
  end

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------
  logic [3:0] allocated_entry;
  logic [5:0] allocated_generation;
  logic       s4_culled;
  logic [1:0] s4_bank;
  logic [3:0] s4_entry;

  hz_scoreboard #(
    .SB_ENTRIES_PER_BANK (SB_ENTRIES_PER_BANK)
  ) u_scoreboard (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .head_index           (head_index),
    .head_bank            (head_bank),
    .head_mask            (head_mask),
    .s1_load              (s1_load),
    .s1_leave             (s1_leave),
    .s1_index             (s1_index),
    .s1_bank              (s1_bank),
    .s1_mask              (s1_mask),
    .s1_overlap           (s1_overlap),
    .s1_bank_full         (s1_bank_full),
    .allocated_entry      (allocated_entry),
    .allocated_generation (allocated_generation),
    .cull_release         (s4_culled),
    .cull_bank            (s4_bank),
    .cull_entry           (s4_entry),
    .retire_valid         (port_retire_valid),
    .retire_tag           (port_retire_tag),
    .slice_id             (port_slice_id),
    .retire_error         (evt_retire_error)
  );

  // --------------------------------------------------------------------------
  // Plane evaluator
  // --------------------------------------------------------------------------
  logic [15:0] s2_depth_min;
  logic [15:0] s2_depth_max;

  hz_plane_eval u_plane_eval (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .load          (s1_load),
    .head_rate_x   (head_rate_x),
    .head_rate_y   (head_rate_y),
    .head_coverage (head_coverage),
    .head_dzdx     (head_dzdx),
    .head_dzdy     (head_dzdy),
    .advance       (s1_leave),
    .z0            (s1_z0),
    .dzdx          (s1_dzdx),
    .dzdy          (s1_dzdy),
    .depth_min     (s2_depth_min),
    .depth_max     (s2_depth_max)
  );

  // --------------------------------------------------------------------------
  // S2 fragment record
  // --------------------------------------------------------------------------
  logic        s2_clock;
  logic [8:0]  s2_index;
  logic [1:0]  s2_bank;
  logic [15:0] s2_mask;
  logic        s2_zwrite;
  logic        s2_rate_x;
  logic        s2_rate_y;
  logic        s2_pos_x;
  logic        s2_pos_y;
  logic [23:0] s2_z0;
  logic [23:0] s2_dzdx;
  logic [23:0] s2_dzdy;
  logic [9:0]  s2_quad_id;
  logic [3:0]  s2_entry;
  logic [5:0]  s2_generation;

  hz_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_leave),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (s2_clock)
  );

  always_ff @(posedge s2_clock) begin
    s2_index      <= s1_index;
    s2_bank       <= s1_bank;
    s2_mask       <= s1_mask;
    s2_zwrite     <= s1_zwrite;
    s2_rate_x     <= s1_rate_x;
    s2_rate_y     <= s1_rate_y;
    s2_pos_x      <= s1_pos_x;
    s2_pos_y      <= s1_pos_y;
    s2_z0         <= s1_z0;
    s2_dzdx       <= s1_dzdx;
    s2_dzdy       <= s1_dzdy;
    s2_quad_id    <= s1_quad_id;
    s2_entry      <= allocated_entry;
    s2_generation <= allocated_generation;
  end

  // --------------------------------------------------------------------------
  // Tile test
  // --------------------------------------------------------------------------
  logic [BANKS-1:0]                 read_enable;
  logic [ROW_BITS-1:0]              read_row;
  logic [BANKS-1:0][ENTRY_BITS-1:0] read_data;
  logic                             s4_accepted;
  logic                             s4_passed;
  logic [8:0]                       s4_index;
  logic [15:0]                      s4_mask;
  logic                             s4_zwrite;
  logic [BANKS-1:0]                 write_enable;
  logic [ROW_BITS-1:0]              write_row;
  logic [ENTRY_BITS-1:0]            write_data;

  hz_tile_test u_tile_test (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .s2_valid     (s2_valid),
    .s2_index     (s2_index),
    .s2_bank      (s2_bank),
    .s2_mask      (s2_mask),
    .s2_zwrite    (s2_zwrite),
    .s2_depth_min (s2_depth_min),
    .s2_depth_max (s2_depth_max),
    .read_enable  (read_enable),
    .read_row     (read_row),
    .read_data    (read_data),
    .s3_valid     (s3_valid),
    .s4_valid     (s4_valid),
    .s4_culled    (s4_culled),
    .s4_accepted  (s4_accepted),
    .s4_passed    (s4_passed),
    .s4_index     (s4_index),
    .s4_bank      (s4_bank),
    .s4_mask      (s4_mask),
    .s4_zwrite    (s4_zwrite),
    .write_enable (write_enable),
    .write_row    (write_row),
    .write_data   (write_data)
  );

  // --------------------------------------------------------------------------
  // S3 and S4 fragment records
  // --------------------------------------------------------------------------
  logic        s3_clock;
  logic        s3_rate_x;
  logic        s3_rate_y;
  logic        s3_pos_x;
  logic        s3_pos_y;
  logic [23:0] s3_z0;
  logic [23:0] s3_dzdx;
  logic [23:0] s3_dzdy;
  logic [9:0]  s3_quad_id;
  logic [3:0]  s3_entry;
  logic [5:0]  s3_generation;

  hz_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (s3_clock)
  );

  always_ff @(posedge s3_clock) begin
    s3_rate_x     <= s2_rate_x;
    s3_rate_y     <= s2_rate_y;
    s3_pos_x      <= s2_pos_x;
    s3_pos_y      <= s2_pos_y;
    s3_z0         <= s2_z0;
    s3_dzdx       <= s2_dzdx;
    s3_dzdy       <= s2_dzdy;
    s3_quad_id    <= s2_quad_id;
    s3_entry      <= s2_entry;
    s3_generation <= s2_generation;
  end

  logic        s4_clock;
  logic        s4_rate_x;
  logic        s4_rate_y;
  logic        s4_pos_x;
  logic        s4_pos_y;
  logic [23:0] s4_z0;
  logic [23:0] s4_dzdx;
  logic [23:0] s4_dzdy;
  logic [9:0]  s4_quad_id;
  logic [5:0]  s4_generation;

  hz_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (s3_valid),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (s4_clock)
  );

  always_ff @(posedge s4_clock) begin
    s4_rate_x     <= s3_rate_x;
    s4_rate_y     <= s3_rate_y;
    s4_pos_x      <= s3_pos_x;
    s4_pos_y      <= s3_pos_y;
    s4_z0         <= s3_z0;
    s4_dzdx       <= s3_dzdx;
    s4_dzdy       <= s3_dzdy;
    s4_quad_id    <= s3_quad_id;
    s4_entry      <= s3_entry;
    s4_generation <= s3_generation;
  end

  // --------------------------------------------------------------------------
  // Table clear
  // --------------------------------------------------------------------------
  logic                  pipeline_empty;
  logic [ROW_BITS-1:0]   clear_row;
  logic [ENTRY_BITS-1:0] clear_word;

  assign pipeline_empty = ~s1_valid & ~s2_valid & ~s3_valid & ~s4_valid;

  hz_table_clear u_table_clear (
    .clk            (clk),
    .reset          (reset),
    .clear_request  (port_clear),
    .clear_far      (port_clear_far),
    .pipeline_empty (pipeline_empty),
    .clear_active   (clear_active),
    .clear_row      (clear_row),
    .clear_word     (clear_word),
    .clear_done     (evt_clear_done),
    .grant_credits  (grant_credits)
  );

  // --------------------------------------------------------------------------
  // Table macros
  // --------------------------------------------------------------------------
  // A clear runs only with S1 to S4 empty, so it never meets an S4 write.
  logic [ROW_BITS-1:0]   table_write_row;
  logic [ENTRY_BITS-1:0] table_write_data;

  assign table_write_row  = clear_active ? clear_row : write_row;
  assign table_write_data = clear_active ? clear_word : write_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_table
    hz_table_ram u_table_ram (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .test_mode    (test_mode),
      .read_enable  (read_enable[bank]),
      .read_row     (read_row),
      .read_data    (read_data[bank]),
      .write_enable (clear_active | write_enable[bank]),
      .write_row    (table_write_row),
      .write_data   (table_write_data),
      .bist_enable  (port_bist_enable),
      .bist_read    (port_bist_read),
      .bist_write   (port_bist_write),
      .bist_address (port_bist_address),
      .bist_pattern (port_bist_pattern),
      .bist_fail    (bist_fail[bank])
    );
  end

  // --------------------------------------------------------------------------
  // Output fragment
  // --------------------------------------------------------------------------
  logic [TAG_BITS-1:0]      s4_tag;
  logic [FRAGMENT_BITS-1:0] s4_fragment;

  always_comb begin
    s4_tag = '0;
    s4_tag[TAG_ENTRY_LSB +: 4]                    = s4_entry;
    s4_tag[TAG_BANK_LSB +: 2]                     = s4_bank;
    s4_tag[TAG_GENERATION_LSB +: GENERATION_BITS] = s4_generation;
    s4_tag[TAG_INDEX_LSB +: INDEX_BITS]           = s4_index;
    s4_tag[TAG_SLICE_LSB +: 3]                    = port_slice_id;
  end

  always_comb begin
    s4_fragment = '0;
    s4_fragment[OUT_TAG_LSB +: TAG_BITS]         = s4_tag;
    s4_fragment[OUT_MASK_LSB +: 16]              = s4_mask;
    s4_fragment[OUT_ACCEPT]                      = s4_accepted;
    s4_fragment[OUT_ZWRITE]                      = s4_zwrite;
    s4_fragment[OUT_RATE_X]                      = s4_rate_x;
    s4_fragment[OUT_RATE_Y]                      = s4_rate_y;
    s4_fragment[OUT_POS_X]                       = s4_pos_x;
    s4_fragment[OUT_POS_Y]                       = s4_pos_y;
    s4_fragment[OUT_Z0_LSB +: DEPTH_BITS]        = s4_z0;
    s4_fragment[OUT_DZDX_LSB +: DEPTH_BITS]      = s4_dzdx;
    s4_fragment[OUT_DZDY_LSB +: DEPTH_BITS]      = s4_dzdy;
    s4_fragment[OUT_QUAD_ID_LSB +: QUAD_ID_BITS] = s4_quad_id;
  end

  // --------------------------------------------------------------------------
  // Output queue
  // --------------------------------------------------------------------------
  hz_output_queue u_output_queue (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (s4_accepted | s4_passed),
    .push_data  (s4_fragment),
    .occupancy  (queue_occupancy),
    .out_credit (out_credit),
    .out_valid  (out_valid),
    .out_data   (out_data)
  );

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------
  assign evt_culled   = s4_culled;
  assign evt_accepted = s4_accepted;
  assign evt_passed   = s4_passed;

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------
  assign scan_out = '0;

endmodule
