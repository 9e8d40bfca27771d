// ============================================================================
// hz_xsim_tb.sv
// Four-state check of control outputs after reset
// ============================================================================

`timescale 1ps/1ps

module hz_xsim_tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  localparam int CLK_HIGH_PS         = 455;
  localparam int CLK_LOW_PS          = 454;
  localparam int HCLK_HALF_PS        = 1250;
  localparam int HCLK_OFFSET_PS      = 317;
  localparam int RESET_CYCLES        = 40;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int READY_TIMEOUT       = 400;
  localparam int TRAFFIC_CYCLES      = 240;
  localparam int IDLE_CYCLES         = 60;
  localparam int RETIRE_LATENCY      = 24;
  localparam int AHB_TIMEOUT         = 64;
  localparam int WATCHDOG_NS         = 4000;
  localparam int CONTROLS            = 12;
  localparam int RETIRE_DEPTH        = 128;

  // --------------------------------------------------------------------------
  // Ports of the unit
  // --------------------------------------------------------------------------
  logic                clk            = 1'b0;
  logic                hclk           = 1'b0;
  logic                rst_n          = 1'b0;
  logic                hresetn        = 1'b0;

  logic [3:0]          rast_valid     = '0;
  logic [3:0][127:0]   rast_data      = '0;
  wire  [3:0]          rast_ready;
  wire  [3:0]          depth_valid;
  wire  [127:0]        depth_data [4];
  logic [3:0]          depth_ready    = '0;
  logic [7:0]          retire_valid   = '0;
  logic [7:0][23:0]    retire_tag     = '0;

  logic                ahb_hsel       = 1'b0;
  logic [11:0]         ahb_haddr      = '0;
  logic [1:0]          ahb_htrans     = 2'b00;
  logic                ahb_hwrite     = 1'b0;
  logic [2:0]          ahb_hsize      = 3'd2;
  logic [31:0]         ahb_hwdata     = '0;
  wire                 ahb_hready;
  wire  [31:0]         ahb_hrdata;
  wire                 ahb_hreadyout;
  wire                 ahb_hresp;

  logic                scan_en        = 1'b0;
  logic                test_mode      = 1'b0;
  logic [7:0]          scan_in        = '0;
  wire  [7:0]          scan_out;
  logic                mbist_mode     = 1'b0;
  wire                 mbist_done;
  wire                 mbist_fail;

  // Single slave, so the bus ready is the slave's own
  assign ahb_hready = ahb_hreadyout;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  always begin
    #CLK_LOW_PS  clk = 1'b1;
    #CLK_HIGH_PS clk = 1'b0;
  end

  initial begin
    #HCLK_OFFSET_PS;
    forever begin
      #HCLK_HALF_PS hclk = 1'b1;
      #HCLK_HALF_PS hclk = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Unit
  // --------------------------------------------------------------------------
  hz_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .rast0_valid   (rast_valid[0]),
    .rast0_data    (rast_data[0]),
    .rast0_ready   (rast_ready[0]),
    .rast1_valid   (rast_valid[1]),
    .rast1_data    (rast_data[1]),
    .rast1_ready   (rast_ready[1]),
    .rast2_valid   (rast_valid[2]),
    .rast2_data    (rast_data[2]),
    .rast2_ready   (rast_ready[2]),
    .rast3_valid   (rast_valid[3]),
    .rast3_data    (rast_data[3]),
    .rast3_ready   (rast_ready[3]),
    .depth0_valid  (depth_valid[0]),
    .depth0_data   (depth_data[0]),
    .depth0_ready  (depth_ready[0]),
    .depth1_valid  (depth_valid[1]),
    .depth1_data   (depth_data[1]),
    .depth1_ready  (depth_ready[1]),
    .depth2_valid  (depth_valid[2]),
    .depth2_data   (depth_data[2]),
    .depth2_ready  (depth_ready[2]),
    .depth3_valid  (depth_valid[3]),
    .depth3_data   (depth_data[3]),
    .depth3_ready  (depth_ready[3]),
    .retire0_valid (retire_valid[0]),
    .retire0_tag   (retire_tag[0]),
    .retire1_valid (retire_valid[1]),
    .retire1_tag   (retire_tag[1]),
    .retire2_valid (retire_valid[2]),
    .retire2_tag   (retire_tag[2]),
    .retire3_valid (retire_valid[3]),
    .retire3_tag   (retire_tag[3]),
    .retire4_valid (retire_valid[4]),
    .retire4_tag   (retire_tag[4]),
    .retire5_valid (retire_valid[5]),
    .retire5_tag   (retire_tag[5]),
    .retire6_valid (retire_valid[6]),
    .retire6_tag   (retire_tag[6]),
    .retire7_valid (retire_valid[7]),
    .retire7_tag   (retire_tag[7]),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mbist_mode    (mbist_mode),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------
  wire [CONTROLS-1:0] control = {mbist_fail, mbist_done, ahb_hresp, ahb_hreadyout,
                                 depth_valid, rast_ready};

  function automatic string control_name(input int index);
    case (index)
      0, 1, 2, 3:    return $sformatf("rast%0d_ready", index);
      4, 5, 6, 7:    return $sformatf("depth%0d_valid", index - 4);
      8:             return "ahb_hreadyout";
      9:             return "ahb_hresp";
      10:            return "mbist_done";
      default:       return "mbist_fail";
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Unknown check
  // --------------------------------------------------------------------------
  // Every edge of either clock is a sample point. Register outputs of the
  // netlist move 20 ps after their edge, so each sample sees settled values.
  logic   checking = 1'b0;
  int     unknown_samples [CONTROLS];
  longint first_unknown   [CONTROLS];
  longint last_unknown    [CONTROLS];
  logic   [CONTROLS-1:0]  first_value;
  int     samples = 0;

  initial begin
    for (int i = 0; i < CONTROLS; i++) begin
      unknown_samples[i] = 0;
    end
  end

  always @(posedge clk or negedge clk or posedge hclk or negedge hclk) begin
    if (checking) begin
      samples++;
      for (int i = 0; i < CONTROLS; i++) begin
        if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
          if (unknown_samples[i] == 0) begin
            first_unknown[i] = $time;
            first_value[i]   = control[i];
          end
          unknown_samples[i]++;
          last_unknown[i] = $time;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Failures other than unknowns
  // --------------------------------------------------------------------------
  int errors = 0;

  task automatic error(input string text);
    errors++;
    $display("XSIM ERROR %0t ps: %s", $time, text);
  endtask

  task automatic finish_run();
    int offenders;
    offenders = 0;
    checking  = 1'b0;
    $display("XSIM SAMPLES %0d", samples);
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_samples[i] != 0) begin
        offenders++;
        $display("XSIM UNKNOWN %-14s value %b first %0d ps last %0d ps in %0d samples",
                 control_name(i), first_value[i], first_unknown[i], last_unknown[i],
                 unknown_samples[i]);
      end
    end
    if (offenders == 0 && errors == 0 && samples > 0) begin
      $display("XSIM PASS");
    end else begin
      $display("XSIM FAIL %0d unknown outputs, %0d errors", offenders, errors);
    end
    $finish;
  endtask

  initial begin
    #(longint'(WATCHDOG_NS) * 1000);
    error("watchdog expired");
    finish_run();
  end

  // --------------------------------------------------------------------------
  // Raster traffic
  // --------------------------------------------------------------------------
  // Port p sends to slices p and 4 + p in turn, and tile rows spread the
  // fragments over the banks.
  logic   sending  = 1'b0;
  int     sent     = 0;
  int     offered  [4];
  int     received = 0;

  function automatic logic [127:0] fragment(input int port, input int number);
    logic [127:0] data;
    logic [5:0]   tile_x;
    logic [5:0]   tile_y;
    data      = '0;
    tile_x    = {4'(number >> 1), 2'(port)};
    tile_y    = {5'($urandom), 1'(number)};
    data[5:0]     = tile_x;
    data[11:6]    = tile_y;
    data[13:12]   = 2'($urandom);
    data[15:14]   = 2'($urandom);
    data[19:16]   = 4'($urandom) | 4'b0001;
    data[20]      = 1'b1;
    data[44:21]   = 24'($urandom);
    data[68:45]   = 24'($urandom % 512) - 24'd256;
    data[92:69]   = 24'($urandom % 512) - 24'd256;
    data[102:93]  = 10'(number);
    return data;
  endfunction

  initial begin
    for (int p = 0; p < 4; p++) begin
      offered[p] = 0;
    end
  end

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (rast_valid[p] === 1'b1 && rast_ready[p] === 1'b1) begin
        sent++;
        offered[p]++;
      end
    end
    @(negedge clk);
    for (int p = 0; p < 4; p++) begin
      if (sending) begin
        if (!rast_valid[p] || rast_ready[p] === 1'b1) begin
          rast_valid[p] <= 1'b1;
          rast_data[p]  <= fragment(p, offered[p]);
        end
      end else begin
        rast_valid[p] <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Depth stage and retires
  // --------------------------------------------------------------------------
  // Each tag taken on a depth port returns on its slice's retire port
  // RETIRE_LATENCY cycles later.
  logic [23:0] retire_queue [8][RETIRE_DEPTH];
  longint      retire_due   [8][RETIRE_DEPTH];
  int          retire_head  [8];
  int          retire_tail  [8];
  longint      cycle = 0;

  initial begin
    for (int s = 0; s < 8; s++) begin
      retire_head[s] = 0;
      retire_tail[s] = 0;
    end
  end

  always @(posedge clk) begin
    int slice;
    cycle++;
    for (int p = 0; p < 4; p++) begin
      if (depth_valid[p] === 1'b1) begin
        received++;
        slice = depth_data[p][23:21];
        retire_queue[slice][retire_tail[slice] % RETIRE_DEPTH] = depth_data[p][23:0];
        retire_due[slice][retire_tail[slice] % RETIRE_DEPTH]   = cycle + RETIRE_LATENCY;
        retire_tail[slice]++;
      end
    end
    @(negedge clk);
    for (int p = 0; p < 4; p++) begin
      depth_ready[p] <= checking ? ($urandom % 4 != 0) : 1'b0;
    end
    for (int s = 0; s < 8; s++) begin
      if (retire_head[s] != retire_tail[s] && retire_due[s][retire_head[s] % RETIRE_DEPTH] <= cycle) begin
        retire_valid[s] <= 1'b1;
        retire_tag[s]   <= retire_queue[s][retire_head[s] % RETIRE_DEPTH];
        retire_head[s]++;
      end else begin
        retire_valid[s] <= 1'b0;
        retire_tag[s]   <= '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // AHB-Lite master
  // --------------------------------------------------------------------------
  task automatic ahb_transfer(input  logic        write,
                              input  logic [11:0] address,
                              input  logic [2:0]  size,
                              input  logic [31:0] write_data,
                              output logic [31:0] read_data,
                              output logic        response);
    int wait_cycles;
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = size;

    wait_cycles = 0;
    do begin
      @(posedge hclk);
      wait_cycles++;
    end while (ahb_hready !== 1'b1 && wait_cycles < AHB_TIMEOUT);

    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write_data;

    do begin
      @(posedge hclk);
      wait_cycles++;
    end while (ahb_hreadyout !== 1'b1 && wait_cycles < AHB_TIMEOUT);

    read_data = ahb_hrdata;
    response  = ahb_hresp;
    if (wait_cycles >= AHB_TIMEOUT) begin
      error($sformatf("AHB transfer to 0x%03h got no response", address));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic        response;
    ahb_transfer(1'b0, address, 3'd2, '0, data, response);
    if (response !== 1'b0 || data !== expected) begin
      error($sformatf("read of 0x%03h gave %h response %b, expected %h OKAY",
                      address, data, response, expected));
    end
  endtask

  task automatic expect_error(input logic write, input logic [11:0] address, input logic [2:0] size);
    logic [31:0] data;
    logic        response;
    ahb_transfer(write, address, size, '0, data, response);
    if (response !== 1'b1) begin
      error($sformatf("access to 0x%03h size %0d gave response %b, expected ERROR",
                      address, size, response));
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  logic fault_fabric_reset;
  int   ready_wait;

  task automatic start_check();
    if (!checking) begin
      checking = 1'b1;
      $display("XSIM CHECK from %0d ps", $time);
    end
  endtask

  initial begin
    fault_fabric_reset = $test$plusargs("fault_no_fabric_reset");
    if (fault_fabric_reset) begin
      $display("XSIM FAULT hresetn is never asserted");
      hresetn = 1'b1;
    end

    // Both resets with clocks running. The check starts at the first
    // release, which both resets have had time to reach.
    fork
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
        #(HCLK_HALF_PS / 3);
        hresetn = 1'b1;
        start_check();
      end
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        #(CLK_HIGH_PS / 3);
        rst_n = 1'b1;
        start_check();
      end
    join
    $display("XSIM RESET rst_n released at %0d ps", $time);

    // Traffic once the raster ports are ready
    ready_wait = 0;
    while (rast_ready !== 4'hF && ready_wait < READY_TIMEOUT) begin
      @(posedge clk);
      ready_wait++;
    end
    if (rast_ready !== 4'hF) begin
      error($sformatf("raster readys %b after %0d cycles", rast_ready, READY_TIMEOUT));
    end
    $display("XSIM READY after %0d cycles of clk", ready_wait);

    fork
      begin
        expect_read(12'h000, 32'h485A_0100);
        expect_read(12'h00C, 32'h0000_0000);
        expect_error(1'b0, 12'h0F0, 3'd2);
        expect_error(1'b1, 12'h004, 3'd0);
      end
      begin
        sending = 1'b1;
        repeat (TRAFFIC_CYCLES) @(posedge clk);
        sending = 1'b0;
      end
    join

    repeat (IDLE_CYCLES) @(posedge clk);
    expect_read(12'h008, 32'h0000_0002);
    $display("XSIM TRAFFIC %0d fragments sent, %0d received", sent, received);
    if (sent == 0 || received == 0) begin
      error("no fragment passed through the unit");
    end
    finish_run();
  end

endmodule
