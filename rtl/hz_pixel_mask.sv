// ============================================================================
// hz_pixel_mask.sv
// Covered tile pixels of a coarse fragment
// ============================================================================

module hz_pixel_mask (
  input  logic        rate_x,
  input  logic        rate_y,
  input  logic        pos_x,
  input  logic        pos_y,
  input  logic [3:0]  coverage,
  output logic [15:0] pixel_mask
);

  // --------------------------------------------------------------------------
  // One bit per tile pixel
  // --------------------------------------------------------------------------
  // At rate 1 the footprint is two pixels wide and starts at column 2 x pos.
  // At rate 2 it spans the tile and pos is not read.
  for (genvar py = 0; py < 4; py++) begin : g_row
    for (genvar px = 0; px < 4; px++) begin : g_column
      localparam logic [1:0] PIXEL_X = 2'(px);
      localparam logic [1:0] PIXEL_Y = 2'(py);

      logic in_footprint_x;
      logic in_footprint_y;
      logic coarse_x;
      logic coarse_y;

      assign in_footprint_x = rate_x | (PIXEL_X[1] == pos_x);
      assign in_footprint_y = rate_y | (PIXEL_Y[1] == pos_y);
      assign coarse_x       = rate_x ? PIXEL_X[1] : PIXEL_X[0];
      assign coarse_y       = rate_y ? PIXEL_Y[1] : PIXEL_Y[0];

      assign pixel_mask[4 * py + px] = in_footprint_x & in_footprint_y & coverage[{coarse_y, coarse_x}];
    end
  end

endmodule
