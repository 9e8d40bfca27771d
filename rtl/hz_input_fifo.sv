// ============================================================================
// hz_input_fifo.sv
// Fragment port register, input FIFO and credit return
// ============================================================================

module hz_input_fifo
  import hz_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         in_valid,
  // The slice number bits of the tile and the reserved bits are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] in_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         in_credit,
  input  logic         grant_credits,
  input  logic         pop,
  output logic         head_valid,
  output logic [8:0]   head_index,
  output logic [1:0]   head_bank,
  output logic [15:0]  head_mask,
  output logic         head_rate_x,
  output logic         head_rate_y,
  output logic         head_pos_x,
  output logic         head_pos_y,
  output logic [3:0]   head_coverage,
  output logic         head_zwrite,
  output logic [23:0]  head_z0,
  output logic [23:0]  head_dzdx,
  output logic [23:0]  head_dzdy,
  output logic [9:0]   head_quad_id
);

  localparam int DEPTH = INPUT_FIFO_DEPTH;

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------
  logic        port_valid;
  logic [3:0]  port_tile_x;
  logic [4:0]  port_tile_y;
  logic        port_rate_x;
  logic        port_rate_y;
  logic        port_pos_x;
  logic        port_pos_y;
  logic [3:0]  port_coverage;
  logic        port_zwrite;
  logic [23:0] port_z0;
  logic [23:0] port_dzdx;
  logic [23:0] port_dzdy;
  logic [9:0]  port_quad_id;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_tile_x   <= in_data[IN_TILE_X_LSB + 2 +: 4];
    port_tile_y   <= in_data[IN_TILE_Y_LSB + 1 +: 5];
    port_rate_x   <= in_data[IN_RATE_X];
    port_rate_y   <= in_data[IN_RATE_Y];
    port_pos_x    <= in_data[IN_POS_X];
    port_pos_y    <= in_data[IN_POS_Y];
    port_coverage <= in_data[IN_COVERAGE_LSB +: 4];
    port_zwrite   <= in_data[IN_ZWRITE];
    port_z0       <= in_data[IN_Z0_LSB +: DEPTH_BITS];
    port_dzdx     <= in_data[IN_DZDX_LSB +: DEPTH_BITS];
    port_dzdy     <= in_data[IN_DZDY_LSB +: DEPTH_BITS];
    port_quad_id  <= in_data[IN_QUAD_ID_LSB +: QUAD_ID_BITS];
  end

  // --------------------------------------------------------------------------
  // Tile mapping and pixel mask
  // --------------------------------------------------------------------------
  logic [8:0]  port_index;
  logic [1:0]  port_bank;
  logic [15:0] port_mask;

  assign port_index = {port_tile_y, port_tile_x};
  assign port_bank  = port_tile_x[1:0] ^ port_tile_y[1:0];

  hz_pixel_mask u_pixel_mask (
    .rate_x     (port_rate_x),
    .rate_y     (port_rate_y),
    .pos_x      (port_pos_x),
    .pos_y      (port_pos_y),
    .coverage   (port_coverage),
    .pixel_mask (port_mask)
  );

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] count;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + 3'(port_valid);
      read_pointer  <= read_pointer + 3'(pop);
      count         <= count + 4'(port_valid) - 4'(pop);
    end
  end

  assign head_valid = (count != 4'd0);

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [8:0]  index;
    logic [1:0]  bank;
    logic [15:0] mask;
    logic        rate_x;
    logic        rate_y;
    logic        pos_x;
    logic        pos_y;
    logic [3:0]  coverage;
    logic        zwrite;
    logic [23:0] z0;
    logic [23:0] dzdx;
    logic [23:0] dzdy;
    logic [9:0]  quad_id;
  } fifo_entry_t;

  fifo_entry_t port_entry;
  fifo_entry_t entry [DEPTH];
  fifo_entry_t head;

  assign port_entry.index    = port_index;
  assign port_entry.bank     = port_bank;
  assign port_entry.mask     = port_mask;
  assign port_entry.rate_x   = port_rate_x;
  assign port_entry.rate_y   = port_rate_y;
  assign port_entry.pos_x    = port_pos_x;
  assign port_entry.pos_y    = port_pos_y;
  assign port_entry.coverage = port_coverage;
  assign port_entry.zwrite   = port_zwrite;
  assign port_entry.z0       = port_z0;
  assign port_entry.dzdx     = port_dzdx;
  assign port_entry.dzdy     = port_dzdy;
  assign port_entry.quad_id  = port_quad_id;

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic        entry_clock;
    fifo_entry_t stored;

    hz_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (port_valid && write_pointer == 3'(slot)),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= port_entry;
    end

    assign entry[slot] = stored;
  end

  // --------------------------------------------------------------------------
  // Head
  // --------------------------------------------------------------------------
  assign head          = entry[read_pointer];
  assign head_index    = head.index;
  assign head_bank     = head.bank;
  assign head_mask     = head.mask;
  assign head_rate_x   = head.rate_x;
  assign head_rate_y   = head.rate_y;
  assign head_pos_x    = head.pos_x;
  assign head_pos_y    = head.pos_y;
  assign head_coverage = head.coverage;
  assign head_zwrite   = head.zwrite;
  assign head_z0       = head.z0;
  assign head_dzdx     = head.dzdx;
  assign head_dzdy     = head.dzdy;
  assign head_quad_id  = head.quad_id;

  // --------------------------------------------------------------------------
  // Credit return
  // --------------------------------------------------------------------------
  // The eight credits granted after the post-reset clear can overlap the
  // first pops, so they are counted down one per cycle and each pop returns
  // its own credit.
  logic [3:0] credits_owed;

  always_ff @(posedge clk) begin
    if (reset) begin
      credits_owed <= '0;
      in_credit    <= 1'b0;
    end else begin
      if (grant_credits) begin
        credits_owed <= 4'(DEPTH);
      end else if (credits_owed != 4'd0 && !pop) begin
        credits_owed <= credits_owed - 4'd1;
      end
      in_credit <= pop | (credits_owed != 4'd0);
    end
  end

endmodule
