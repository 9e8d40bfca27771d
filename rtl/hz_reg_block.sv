// ============================================================================
// hz_reg_block.sv
// Control, status and event counter registers
// ============================================================================

module hz_reg_block
  import hz_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   mbist_mode,
  input  logic                   request,
  input  logic [11:0]            request_address,
  input  logic                   request_write,
  input  logic [1:0]             request_wdata,
  output logic                   acknowledge,
  output logic [31:0]            response_rdata,
  output logic                   response_error,
  output logic                   main_reset,
  input  logic [SLICES-1:0]      slice_culled,
  input  logic [SLICES-1:0]      slice_accepted,
  input  logic [SLICES-1:0]      slice_passed,
  input  logic [SLICES-1:0]      slice_held,
  input  logic [SLICES-1:0]      slice_retire_error,
  input  logic [SLICES-1:0]      slice_clear_done,
  output logic                   slice_clear,
  output logic                   slice_clear_far,
  input  logic                   fragments_drained,
  output logic                   table_ready,
  input  logic                   mbist_done,
  input  logic                   mbist_fail,
  input  logic [31:0]            mbist_map
);

  localparam logic [31:0] ID_VALUE = 32'h485A_0100;
  localparam int          KINDS    = 5;

  typedef enum logic [1:0] {
    CLEAR_IDLE  = 2'd0,
    CLEAR_DRAIN = 2'd1,
    CLEAR_WAIT  = 2'd2
  } clear_phase_t;

  logic                                  block_reset;
  clear_phase_t                          clear_phase;
  logic                                  clear_busy;
  logic                                  clear_far;
  logic                                  clear_start;
  logic                                  drained;
  logic [SLICES-1:0]                     clear_done_seen;
  logic [SLICES-1:0]                     clear_done_event;

  logic                                  request_sync;
  logic                                  armed;
  logic                                  access_start;
  logic                                  access;
  logic                                  write_start;
  logic                                  word_aligned;
  logic                                  control_page;
  logic                                  counter_page;
  logic                                  counter_hit;
  logic                                  mapped;
  logic [2:0]                            counter_slice;
  logic [2:0]                            counter_kind;
  logic [31:0]                           read_value;
  logic                                  control_write;

  logic [SLICES-1:0][KINDS-1:0]          slice_event;
  logic [SLICES-1:0][KINDS-1:0]          counter_write;
  logic [SLICES-1:0]                     counter_clk;
  logic [SLICES-1:0][KINDS-1:0][31:0]    counter;

  function automatic logic [15:0] increment(input logic [15:0] value);
    logic [15:0] all_ones;
    all_ones = value;
    for (int span = 1; span < 16; span = span * 2) begin
      for (int i = 15; i >= span; i--) begin
        all_ones[i] = all_ones[i] & all_ones[i-span];
      end
    end
    return value ^ {all_ones[14:0], 1'b1};
  endfunction

  // --------------------------------------------------------------------------
  // Local reset
  // --------------------------------------------------------------------------
  // The counters hold most of the reset load in the top, so the block takes
  // its own copy of the synchronized reset, one cycle later than the rest.
  always_ff @(posedge clk) begin
    block_reset <= reset;
  end

  always_ff @(posedge clk) begin
    if (block_reset) begin
      main_reset <= 1'b1;
    end else begin
      main_reset <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Slice event registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (block_reset) begin
      slice_event      <= '0;
      clear_done_event <= '0;
      drained          <= 1'b0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        slice_event[s] <= {slice_retire_error[s], slice_held[s], slice_passed[s], slice_accepted[s], slice_culled[s]};
      end
      clear_done_event <= slice_clear_done;
      drained          <= fragments_drained;
    end
  end

  // --------------------------------------------------------------------------
  // Request from the fabric side
  // --------------------------------------------------------------------------
  // The request synchronizer is not reset. After a reset the block waits for
  // the request to fall once, so a request left over from before the reset
  // is never served.
  hz_sync u_request_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (request),
    .sync_out (request_sync)
  );

  // The access and its write strobes are registered one-cycle pulses, so
  // the counter writes start from a register.
  assign access_start = request_sync & armed & ~acknowledge & ~access;
  assign write_start  = access_start & request_write & word_aligned;

  always_ff @(posedge clk) begin
    if (block_reset) begin
      access        <= 1'b0;
      control_write <= 1'b0;
      counter_write <= '0;
      armed         <= 1'b0;
      acknowledge   <= 1'b0;
    end else begin
      access        <= access_start;
      control_write <= write_start & control_page & (request_address[3:2] == 2'd1);
      for (int s = 0; s < SLICES; s++) begin
        for (int k = 0; k < KINDS; k++) begin
          counter_write[s][k] <= write_start & counter_page & (counter_slice == 3'(s)) & (counter_kind == 3'(k));
        end
      end
      if (!request_sync) begin
        armed       <= 1'b1;
        acknowledge <= 1'b0;
      end else if (access) begin
        acknowledge <= 1'b1;
      end
    end
  end

  // Address, write and data stay stable while request is up, so they are
  // read here without synchronizers.
  always_ff @(posedge clk) begin
    if (access) begin
      response_rdata <= read_value;
      response_error <= ~mapped;
    end
  end

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------
  assign control_page  = request_address[11:4] == 8'h00;
  assign counter_page  = request_address[11:8] == 4'h1;
  assign counter_slice = request_address[7:5];
  assign counter_kind  = request_address[4:2];
  assign counter_hit   = counter_page & (counter_kind < 3'(KINDS));
  assign word_aligned  = request_address[1:0] == 2'b00;
  assign mapped        = word_aligned & (control_page | counter_hit);

  always_comb begin
    read_value = '0;
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < KINDS; k++) begin
        read_value = read_value | ({32{(counter_slice == 3'(s)) && (counter_kind == 3'(k))}} & counter[s][k]);
      end
    end
    if (control_page) begin
      case (request_address[3:2])
        2'd0:    read_value = ID_VALUE;
        2'd1:    read_value = {30'd0, clear_far, clear_busy};
        2'd2:    read_value = {28'd0, mbist_fail, mbist_done, table_ready, clear_busy};
        default: read_value = mbist_map;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Table clear
  // --------------------------------------------------------------------------
  // After reset the slices clear their tables on their own, so the block
  // starts in CLEAR_WAIT. The slices take the CLEAR_FAR value written with
  // CLEAR, so a later CTRL write during the clear does not change it. An AHB clear first waits until no raster ready is
  // up, the skid buffers are empty and every input FIFO credit is home.
  assign clear_start = (clear_phase == CLEAR_DRAIN) & drained;

  always_ff @(posedge clk) begin
    if (block_reset) begin
      clear_phase     <= CLEAR_WAIT;
      clear_busy      <= 1'b0;
      clear_far       <= 1'b0;
      clear_done_seen <= '0;
      slice_clear     <= 1'b0;
      slice_clear_far <= 1'b0;
    end else begin
      slice_clear     <= clear_start;
      if (control_write) begin
        clear_far <= request_wdata[1];
      end
      case (clear_phase)
        CLEAR_IDLE: begin
          if (control_write && request_wdata[0] && !mbist_mode) begin
            clear_busy      <= 1'b1;
            clear_phase     <= CLEAR_DRAIN;
            slice_clear_far <= request_wdata[1];
          end
        end
        CLEAR_DRAIN: begin
          if (drained) begin
            clear_done_seen <= '0;
            clear_phase     <= CLEAR_WAIT;
          end
        end
        default: begin
          if (&(clear_done_seen | clear_done_event)) begin
            clear_done_seen <= '0;
            clear_busy      <= 1'b0;
            clear_phase     <= CLEAR_IDLE;
          end else begin
            clear_done_seen <= clear_done_seen | clear_done_event;
          end
        end
      endcase
    end
  end

  assign table_ready = clear_phase == CLEAR_IDLE;

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------
  // A write sets a counter to 0 and wins over an event in the same cycle
  for (genvar s = 0; s < SLICES; s++) begin : g_counter

    hz_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      ((|slice_event[s]) | (|counter_write[s])),
      .reset       (block_reset),
      .test_enable (scan_en),
      .gated_clk   (counter_clk[s])
    );

    // Each count is split at bit 16. A registered flag says that the lower
    // half is all ones, so the carry into the upper half is a single gate.
    logic [KINDS-1:0][15:0] lower;
    logic [KINDS-1:0][15:0] upper;
    logic [KINDS-1:0]       lower_full;

    always_ff @(posedge counter_clk[s]) begin
      for (int k = 0; k < KINDS; k++) begin
        if (block_reset || counter_write[s][k]) begin
          lower[k]      <= '0;
          upper[k]      <= '0;
          lower_full[k] <= 1'b0;
        end else if (slice_event[s][k]) begin
          lower[k]      <= increment(lower[k]);
          lower_full[k] <= lower[k] == 16'hFFFE;
          if (lower_full[k]) begin
            upper[k] <= increment(upper[k]);
          end
        end
      end
    end

    for (genvar k = 0; k < KINDS; k++) begin : g_count
      assign counter[s][k] = {upper[k], lower[k]};
    end

  end

endmodule
