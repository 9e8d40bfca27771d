// ============================================================================
// hz_merge_xbar.sv
// Landing buffer to depth port crossbar
// ============================================================================

module hz_merge_xbar
  import hz_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      reset,
  input  logic [SLICES-1:0]                         buffer_nonempty,
  input  logic [SLICES-1:0][FRAGMENT_BITS-1:0]      buffer_data,
  output logic [SLICES-1:0]                         buffer_pop,
  input  logic [DEPTH_PORTS-1:0]                    port_space,
  output logic [DEPTH_PORTS-1:0]                    port_valid,
  output logic [DEPTH_PORTS-1:0][FRAGMENT_BITS-1:0] port_data
);

  // Slice s leaves on depth port {s[2] ^ s[1], s[0]}, which is
  // {tile_y[0] ^ tile_x[1], tile_x[0]}. Four adjacent tiles of a row and
  // every 2x2 block of tiles land on four different ports, and one port
  // keeps the fragments of a slice in order. Port p serves slice p of the
  // north rows and slice 4 + (p ^ 2) of the south rows.
  //
  // Picking from all eight buffers for four ports in turn takes a chain of
  // four arbiters, which does not fit in one 909 ps cycle at SS.
  logic [DEPTH_PORTS-1:0]                           north_ready;
  logic [DEPTH_PORTS-1:0]                           south_ready;
  logic [DEPTH_PORTS-1:0]                           take_north;
  logic [DEPTH_PORTS-1:0]                           take_south;
  logic [DEPTH_PORTS-1:0]                           favour_south;
  logic [DEPTH_PORTS-1:0]                           select_north;
  logic [DEPTH_PORTS-1:0]                           select_south;

  // --------------------------------------------------------------------------
  // Round-robin between the two slices of each port
  // --------------------------------------------------------------------------
  for (genvar p = 0; p < DEPTH_PORTS; p++) begin : g_port

    localparam int NORTH = p;
    localparam int SOUTH = 4 + (p ^ 2);

    assign north_ready[p] = buffer_nonempty[NORTH] & port_space[p];
    assign south_ready[p] = buffer_nonempty[SOUTH] & port_space[p];
    assign take_south[p]  = south_ready[p] & (favour_south[p] | ~north_ready[p]);
    assign take_north[p]  = north_ready[p] & ~take_south[p];

    assign buffer_pop[NORTH] = take_north[p];
    assign buffer_pop[SOUTH] = take_south[p];

    assign port_data[p] = ({FRAGMENT_BITS{select_north[p]}} & buffer_data[NORTH])
                        | ({FRAGMENT_BITS{select_south[p]}} & buffer_data[SOUTH]);

  end

  // --------------------------------------------------------------------------
  // Registered selection
  // --------------------------------------------------------------------------
  // port_valid repeats the two selects so that the flow control does not
  // wait behind their 128-bit fanout.
  always_ff @(posedge clk) begin
    if (reset) begin
      favour_south <= '0;
      select_north <= '0;
      select_south <= '0;
      port_valid   <= '0;
    end else begin
      favour_south <= (favour_south | take_north) & ~take_south;
      select_north <= take_north;
      select_south <= take_south;
      port_valid   <= take_north | take_south;
    end
  end

endmodule
