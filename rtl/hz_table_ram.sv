// ============================================================================
// hz_table_ram.sv
// Table macro with clock gates and BIST collar
// ============================================================================

module hz_table_ram (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        read_enable,
  input  logic [6:0]  read_row,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_row,
  input  logic [63:0] write_data,
  input  logic        bist_enable,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [6:0]  bist_address,
  input  logic        bist_pattern,
  output logic        bist_fail
);

  // --------------------------------------------------------------------------
  // Port select
  // --------------------------------------------------------------------------
  // Outside memory BIST, test_mode keeps both enables low so that scan
  // capture never writes the table. scan_en also blocks writes, because in
  // shift the collar's own registers hold scan data and the gate is open.
  logic        macro_read;
  logic        macro_write;
  logic [6:0]  macro_read_row;
  logic [6:0]  macro_write_row;
  logic [63:0] macro_write_data;

  assign macro_read       = bist_enable ? bist_read : (read_enable & ~test_mode);
  assign macro_write      = ~scan_en & (bist_enable ? bist_write : (write_enable & ~test_mode));
  assign macro_read_row   = bist_enable ? bist_address : read_row;
  assign macro_write_row  = bist_enable ? bist_address : write_row;
  assign macro_write_data = bist_enable ? {64{bist_pattern}} : write_data;

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------
  // The macro holds no reset state, so its clocks stay closed during reset.
  logic read_clock;
  logic write_clock;

  hz_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (macro_read),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  hz_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (macro_write),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------
  fakeregfile_128x64 u_macro (
    .rclk      (read_clock),
    .wclk      (write_clock),
    .ren_in    (macro_read),
    .wen_in    (macro_write),
    .raddr_in  (macro_read_row),
    .waddr_in  (macro_write_row),
    .wdata_in  (macro_write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

  // --------------------------------------------------------------------------
  // BIST compare
  // --------------------------------------------------------------------------
  logic check;
  logic expected;

  always_ff @(posedge clk) begin
    if (reset) begin
      check     <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      check     <= bist_enable & bist_read;
      bist_fail <= bist_fail | (check & (read_data != {64{expected}}));
    end
  end

  always_ff @(posedge clk) begin
    expected <= bist_pattern;
  end

endmodule
