// ============================================================================
// scan_tb.sv
// Shift test of every scan chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_tb #(
  parameter int CHAINS = 4
);

  localparam int SEGMENTS     = 6;
  localparam int SHOWN        = 5;
  localparam int PROBE_CYCLES = 32;

  logic              shift_clock;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_dut u_scan_dut (
    .shift_clock (shift_clock),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Expected chains
  // --------------------------------------------------------------------------
  int length     [CHAINS];
  int inversions [CHAINS];
  int period_ps;
  int margin;
  int segment;
  int cycles;

  `include "scan_probes.svh"

  task automatic read_expectation();
    string path;
    string line;
    int    file;
    int    chain;
    int    value_length;
    int    value_inversions;
    bit    seen [CHAINS];

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "SCAN FAIL: no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN FAIL: cannot open %s", path);
    end
    period_ps = 0;
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "period_ps %d", period_ps) == 1) begin
        continue;
      end
      if ($sscanf(line, "chain %d %d %d", chain, value_length, value_inversions) != 3 ||
          chain < 0 || chain >= CHAINS || value_length < 1) begin
        $fatal(1, "SCAN FAIL: unparsed line in %s: %s", path, line);
      end
      length[chain]     = value_length;
      inversions[chain] = value_inversions;
      seen[chain]       = 1'b1;
    end
    $fclose(file);
    for (int k = 0; k < CHAINS; k++) begin
      if (!seen[k]) begin
        $fatal(1, "SCAN FAIL: %s gives no length for chain %0d", path, k);
      end
    end
    if (period_ps <= 0) begin
      $fatal(1, "SCAN FAIL: %s gives no shift period", path);
    end
  endtask

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  // Six segments of one longest chain plus the margin each: a flush of zeros,
  // a walking one, pairs (0011), alternating bits, a pseudo-random stream and
  // a drain of zeros. Each chain gets its own phase and seed, so that data
  // of one chain showing at another chain's output is seen.
  logic [CHAINS-1:0] stimulus [];
  logic [CHAINS-1:0] observed [];

  function automatic string segment_name(int bit_index);
    case (bit_index / segment)
      0:       return "flush";
      1:       return "walking one";
      2:       return "pairs";
      3:       return "alternating";
      4:       return "random";
      default: return "drain";
    endcase
  endfunction

  task automatic build_stimulus();
    int unsigned state [CHAINS];
    int          longest;
    int          offset;

    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      longest  = (length[k] > longest) ? length[k] : longest;
      state[k] = 32'h2545_f491 ^ (32'h9e37_79b9 * (k + 1));
    end
    segment  = longest + margin;
    cycles   = SEGMENTS * segment;
    stimulus = new[cycles];
    observed = new[cycles + 1];

    for (int n = 0; n < cycles; n++) begin
      offset = n % segment;
      for (int k = 0; k < CHAINS; k++) begin
        case (n / segment)
          1:       stimulus[n][k] = (offset == 0);
          2:       stimulus[n][k] = 1'((offset + k) >> 1);
          3:       stimulus[n][k] = 1'(offset + k);
          4: begin
            state[k] ^= state[k] << 13;
            state[k] ^= state[k] >> 17;
            state[k] ^= state[k] << 5;
            stimulus[n][k] = state[k][0];
          end
          default: stimulus[n][k] = 1'b0;
        endcase
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  // The tester drives scan_in and strobes scan_out half a cycle after each
  // rising edge, as the shift constraints' input and output delays allow.
  // observed[e] is scan_out after rising edge e, and stimulus[n] is shifted
  // in at edge n + 1, so a chain of L flops shows stimulus[e - L]. The
  // probes read the QN of chosen flops over a window about the end of the
  // random segment, where flop p of a chain holds stimulus[e - p].
  realtime           half_period;
  int                probe_start;
  logic [PROBES-1:0] probed [PROBE_CYCLES];

  task automatic shift();
    half_period = period_ps / 2000.0;
    probe_start = 5 * segment - PROBE_CYCLES / 2;
    shift_clock = 1'b0;
    scan_in     = stimulus[0];
    #(4 * half_period);
    for (int e = 1; e <= cycles; e++) begin
      #(half_period);
      shift_clock = 1'b1;
      #(half_period);
      observed[e] = scan_out;
      if (e >= probe_start && e < probe_start + PROBE_CYCLES) begin
        probed[e - probe_start] = probe_values();
      end
      if (e < cycles) begin
        scan_in = stimulus[e];
      end
      shift_clock = 1'b0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Check
  // --------------------------------------------------------------------------
  int failures;

  task automatic check_chain(int k);
    logic  steady;
    logic  expected;
    int    seen_length;
    int    mismatches;
    bit    polarity;
    bit    failed;
    int    probes_checked;
    string seen_name;
    string report_name;

    // The walking one enters at stimulus[segment] into a chain that the
    // flush has filled, so the first change at scan_out gives the length.
    polarity    = 1'(inversions[k]);
    steady      = observed[segment][k];
    seen_length = 0;
    failed      = 1'b0;
    for (int e = segment + 1; e <= 2 * segment; e++) begin
      if (observed[e][k] !== steady) begin
        seen_length = e - segment;
        break;
      end
    end
    if (seen_length == 0) begin
      $display("chain %0d: walking one not seen within %0d cycles, report length %0d",
               k, segment, length[k]);
      failed = 1'b1;
    end else begin
      seen_name   = (steady === 1'b1) ? "inverted" : "true";
      report_name = polarity ? "inverted" : "true";
      $display("chain %0d: length seen %0d, report %0d; polarity seen %s, report %s", k,
               seen_length, length[k], seen_name, report_name);
      if (seen_length != length[k] || steady !== polarity) begin
        failed = 1'b1;
      end
    end

    mismatches = 0;
    for (int e = length[k]; e <= cycles; e++) begin
      expected = stimulus[e - length[k]][k] ^ polarity;
      if (observed[e][k] !== expected) begin
        if (mismatches < SHOWN) begin
          $display("chain %0d: bit %0d (%s) at cycle %0d, expected %b, seen %b", k,
                   e - length[k], segment_name(e - length[k]), e, expected, observed[e][k]);
        end
        mismatches++;
      end
    end
    $display("chain %0d: %0d bits compared, %0d mismatches", k, cycles - length[k] + 1, mismatches);
    if (mismatches != 0) begin
      failed = 1'b1;
    end

    probes_checked = 0;
    for (int i = 0; i < PROBES; i++) begin
      if (probe_chain[i] != k) begin
        continue;
      end
      probes_checked++;
      for (int c = 0; c < PROBE_CYCLES; c++) begin
        expected = stimulus[probe_start + c - probe_position[i]][k] ^ ~1'(probe_inversions[i]);
        if (probed[c][i] !== expected) begin
          $display("chain %0d: flop %s at position %0d holds %b at cycle %0d, expected %b", k,
                   probe_name[i], probe_position[i], probed[c][i], probe_start + c, expected);
          failed = 1'b1;
          break;
        end
      end
    end
    $display("chain %0d: %0d flops probed in place over %0d cycles", k, probes_checked, PROBE_CYCLES);

    if (failed) begin
      $display("chain %0d: FAIL", k);
      failures++;
    end else begin
      $display("chain %0d: pass", k);
    end
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("margin=%d", margin)) begin
      $fatal(1, "SCAN FAIL: no +margin=CYCLES given");
    end
    if (margin < PROBE_CYCLES) begin
      $fatal(1, "SCAN FAIL: margin %0d below the probe window of %0d cycles", margin, PROBE_CYCLES);
    end
    read_expectation();
    build_stimulus();
    $display("%0d chains, longest %0d flops, %0d shift cycles at %0d ps", CHAINS,
             segment - margin, cycles, period_ps);
    shift();

    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      check_chain(k);
    end
    if (failures != 0) begin
      $fatal(1, "SCAN FAIL: %0d of %0d chains failed", failures, CHAINS);
    end
    $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
