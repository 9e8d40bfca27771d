// ============================================================================
// hz_mbist_ctrl.sv
// March C- memory BIST controller
// ============================================================================

module hz_mbist_ctrl
  import hz_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    mbist_mode,
  input  logic                    table_ready,
  output logic                    bist_enable,
  output logic                    bist_read,
  output logic                    bist_write,
  output logic [ROW_BITS-1:0]     bist_address,
  output logic                    bist_pattern,
  input  logic [SLICES-1:0][3:0]  bist_fail,
  output logic                    mbist_done,
  output logic                    mbist_fail,
  output logic [31:0]             mbist_map
);

  // March C- elements, two cycles per address (read slot, then write slot)
  //   0  up    w0
  //   1  up    r0 w1
  //   2  up    r1 w0
  //   3  down  r0 w1
  //   4  down  r1 w0
  //   5  up    r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // The last read's fail bits come back after at most two spine stages out,
  // the slice's collar, macro read and compare, and two spine stages back.
  // Waiting 32 cycles leaves room for 26 cycles inside the slice.
  localparam int         DRAIN_CYCLES = 32;
  localparam int         DRAIN_BITS   = $clog2(DRAIN_CYCLES);

  typedef enum logic [1:0] {
    BIST_IDLE  = 2'd0,
    BIST_RUN   = 2'd1,
    BIST_DRAIN = 2'd2,
    BIST_DONE  = 2'd3
  } bist_state_t;

  bist_state_t             state;
  logic [2:0]              element;
  logic [ROW_BITS-1:0]     step;
  logic                    write_slot;
  logic [DRAIN_BITS-1:0]   drain_count;
  logic                    element_reads;
  logic                    element_writes;
  logic                    read_value;
  logic                    write_value;
  logic                    descending;
  logic [31:0]             fail_map;
  logic                    last_step;

  // --------------------------------------------------------------------------
  // Element decode
  // --------------------------------------------------------------------------
  assign element_reads  = element != 3'd0;
  assign element_writes = element != LAST_ELEMENT;
  assign read_value     = (element == 3'd2) | (element == 3'd4);
  assign write_value    = (element == 3'd1) | (element == 3'd3);
  assign descending     = (element == 3'd3) | (element == 3'd4);
  assign last_step      = write_slot & (step == '1);

  // Bit 4 x s + m is macro m of slice s
  assign fail_map = bist_fail;

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      state        <= BIST_IDLE;
      element      <= '0;
      step         <= '0;
      write_slot   <= 1'b0;
      drain_count  <= '0;
      bist_enable  <= 1'b0;
      bist_read    <= 1'b0;
      bist_write   <= 1'b0;
      bist_address <= '0;
      bist_pattern <= 1'b0;
      mbist_done   <= 1'b0;
      mbist_fail   <= 1'b0;
      mbist_map    <= '0;
    end else begin
      case (state)
        BIST_IDLE: begin
          if (mbist_mode && table_ready) begin
            state <= BIST_RUN;
          end
        end
        BIST_RUN: begin
          bist_enable  <= 1'b1;
          bist_read    <= ~write_slot & element_reads;
          bist_write   <= write_slot & element_writes;
          bist_address <= descending ? ~step : step;
          bist_pattern <= write_slot ? write_value : read_value;
          mbist_map    <= mbist_map | fail_map;
          write_slot   <= ~write_slot;
          if (write_slot) begin
            step <= step + 1'b1;
          end
          if (last_step) begin
            element <= element + 1'b1;
            if (element == LAST_ELEMENT) begin
              state <= BIST_DRAIN;
            end
          end
        end
        BIST_DRAIN: begin
          bist_read   <= 1'b0;
          bist_write  <= 1'b0;
          mbist_map   <= mbist_map | fail_map;
          drain_count <= drain_count + 1'b1;
          if (drain_count == DRAIN_BITS'(DRAIN_CYCLES - 1)) begin
            state      <= BIST_DONE;
            mbist_done <= 1'b1;
            mbist_fail <= |(mbist_map | fail_map);
          end
        end
        default: begin
          bist_enable <= 1'b0;
        end
      endcase
    end
  end

endmodule
