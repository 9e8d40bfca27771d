// ============================================================================
// fakeregfile_128x64.sv
// Simulation model of the 128x64 1R1W table macro
// ============================================================================

// ----------------------------------------------------------------------------
// Test hook
// ----------------------------------------------------------------------------
// Only the testbench reads or sets these variables. A macro is numbered
// 4 x slice + bank from the u_slice_N and g_table[B] parts of its own
// instance path, and one outside a slice has number -1 and takes no part.
package fakeregfile_128x64_hook;

  localparam int MACROS = 32;

  typedef enum int {
    FAULT_NONE,
    FAULT_STUCK,
    FAULT_COUPLING
  } fault_e;

  // Access counts and last write, with the writes of the two BIST
  // backgrounds, all zeros and all ones, also counted apart
  int     write_count     [MACROS];
  int     zero_writes     [MACROS];
  int     one_writes      [MACROS];
  int     read_count      [MACROS];
  real    last_write_time [MACROS];
  int     last_write_row  [MACROS];

  // Planted fault
  fault_e fault_kind      = FAULT_NONE;
  int     fault_macro     = -1;
  int     fault_row       = 0;
  int     fault_bit       = 0;
  logic   fault_value     = 1'b0;
  int     fault_aggressor = 0;

  function automatic int digit_after(string path, string key);
    byte digit;
    for (int i = 0; i + key.len() < path.len(); i++) begin
      digit = path[i + key.len()];
      if (path.substr(i, i + key.len() - 1) == key && digit >= "0" && digit <= "9") begin
        return int'(digit) - int'("0");
      end
    end
    return -1;
  endfunction

  function automatic int macro_number(string path);
    int slice;
    int bank;
    slice = digit_after(path, "u_slice_");
    bank  = digit_after(path, "g_table[");
    if (slice < 0 || bank < 0 || 4 * slice + bank >= MACROS) begin
      return -1;
    end
    return 4 * slice + bank;
  endfunction

endpackage

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  import fakeregfile_128x64_hook::*;

  logic [63:0] memory [128];
  int          number = -1;

  initial begin
    number = macro_number($sformatf("%m"));
  end

  // --------------------------------------------------------------------------
  // Write port
  // --------------------------------------------------------------------------
  // A coupling fault clears the victim's bit when the same bit of the
  // aggressor row rises from 0 to 1.
  always @(posedge wclk) begin
    if (wen_in) begin : update
      logic [63:0] written;
      written = (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      memory[waddr_in] <= written;
      if (number >= 0) begin
        write_count[number]     = write_count[number] + 1;
        zero_writes[number]     = zero_writes[number] + int'(written == '0);
        one_writes[number]      = one_writes[number] + int'(written == '1);
        last_write_time[number] = $realtime;
        last_write_row[number]  = int'(waddr_in);
      end
      if (fault_kind == FAULT_COUPLING && fault_macro == number && int'(waddr_in) == fault_aggressor &&
          !memory[waddr_in][fault_bit] && written[fault_bit]) begin
        memory[fault_row][fault_bit] <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read port
  // --------------------------------------------------------------------------
  // A read and a write of one row at one edge return the old word, because
  // the write above lands after every read of that edge. A stuck bit shows
  // in every read of its row.
  function automatic logic [63:0] stored(logic [6:0] row);
    logic [63:0] word;
    word = memory[row];
    if (fault_kind == FAULT_STUCK && fault_macro == number && int'(row) == fault_row) begin
      word[fault_bit] = fault_value;
    end
    return word;
  endfunction

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= stored(raddr_in);
      if (number >= 0) begin
        read_count[number] = read_count[number] + 1;
      end
    end
  end

endmodule
