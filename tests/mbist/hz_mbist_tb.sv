// ============================================================================
// hz_mbist_tb.sv
// Memory BIST run on the netlist, optional stuck cell
// ============================================================================

`timescale 1ps/1ps

module hz_mbist_tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  localparam int CLK_HIGH_PS         = 455;
  localparam int CLK_LOW_PS          = 454;
  localparam int HCLK_HALF_PS        = 1250;
  localparam int HCLK_OFFSET_PS      = 317;
  localparam int RESET_CYCLES        = 40;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int DONE_TIMEOUT        = 4000;
  localparam int AHB_TIMEOUT         = 64;
  localparam int WATCHDOG_NS         = 5000;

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
  logic [3:0]          depth_ready    = 4'hF;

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
  logic                mbist_mode     = 1'b1;
  wire                 mbist_done;
  wire                 mbist_fail;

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
  // Retire ports are idle, since no fragment is in flight in mbist mode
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
    .retire0_valid (1'b0),
    .retire0_tag   (24'd0),
    .retire1_valid (1'b0),
    .retire1_tag   (24'd0),
    .retire2_valid (1'b0),
    .retire2_tag   (24'd0),
    .retire3_valid (1'b0),
    .retire3_tag   (24'd0),
    .retire4_valid (1'b0),
    .retire4_tag   (24'd0),
    .retire5_valid (1'b0),
    .retire5_tag   (24'd0),
    .retire6_valid (1'b0),
    .retire6_tag   (24'd0),
    .retire7_valid (1'b0),
    .retire7_tag   (24'd0),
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
  // Result
  // --------------------------------------------------------------------------
  int errors = 0;

  task automatic error(input string text);
    errors++;
    $display("MBIST ERROR %0t ps: %s", $time, text);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("MBIST PASS");
    end else begin
      $display("MBIST FAIL %0d errors", errors);
    end
    $finish;
  endtask

  initial begin
    #(longint'(WATCHDOG_NS) * 1000);
    error("watchdog expired");
    finish_run();
  end

  // --------------------------------------------------------------------------
  // Stuck cell
  // --------------------------------------------------------------------------
  // The cell is forced back to its stuck value at every falling edge of clk.
  // Writes land at rising edges and reads sample there, so every read of the
  // row sees the stuck bit.
  logic fault;
  int   fault_slice;
  int   fault_macro;
  int   fault_row;
  int   fault_bit;
  int   fault_value;

  initial begin
    fault_slice = 5;
    fault_macro = 2;
    fault_row   = 37;
    fault_bit   = 17;
    fault_value = 0;
    fault = $test$plusargs("fault");
    void'($value$plusargs("fault_slice=%d", fault_slice));
    void'($value$plusargs("fault_macro=%d", fault_macro));
    void'($value$plusargs("fault_row=%d", fault_row));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    void'($value$plusargs("fault_value=%d", fault_value));
    if (fault) begin
      $display("MBIST FAULT slice %0d macro %0d row %0d bit %0d stuck at %0d",
               fault_slice, fault_macro, fault_row, fault_bit, fault_value);
    end
  end

  always @(negedge clk) begin
    if (fault) begin
      case (fault_slice * 4 + fault_macro)
        0:  dut.u_slice_0.\g_table[0].u_table_ram.u_macro .memory[fault_row][fault_bit] = fault_value[0];
        1:  dut.u_slice_0.\g_table[1].u_table_ram.u_macro .memory[fault_row][fault_bit] = fault_value[0];
        2:  dut.u_slice_0.\g_table[2].u_table_ram.u_macro .memory[fault_row][fault_bit] = fault_value[0];
        3:  dut.u_slice_0.\g_table[3].u_table_ram.u_macro .memory[fault_row][fault_bit] = fault_value[0];
        4:  dut.u_slice_1.\g_table[0].u_table_ram.u_macro .memory[fault_row][fault_bit] = fault_value[0];
        5:  dut.u_slice_1.\g_table[1].u_table_ram.u_macro .memory[fault_row][fault_bit] = fault_value[0];
        6:  dut.u_slice_1.\g_table[2].u_table_ram.u_macro .memory[fault_row][fault_bit] = fault_value[0];
        7:  dut.u_slice_1.\g_table[3].u_table_ram.u_macro .memory[fault_row][fault_bit] = fault_value[0];
        8:  dut.u_slice_2.\g_table[0].u_table_ram.u_macro .memory[fault_row][fault_bit] = fault_value[0];
        9:  dut.u_slice_2.\g_table[1].u_table_ram.u_macro .memory[fault_row][fault_bit] = fault_value[0];
        10: dut.u_slice_2.\g_table[2].u_table_ram.u_macro .memory[fault_row][fault_bit] = fault_value[0];
        11: dut.u_slice_2.\g_table[3].u_table_ram.u_macro .memory[fault_row][fault_bit] = fault_value[0];
        12: dut.u_slice_3.\g_table[0].u_table_ram.u_macro .memory[fault_row][fault_bit] = fault_value[0];
        13: dut.u_slice_3.\g_table[1].u_table_ram.u_macro .memory[fault_row][fault_bit] = fault_value[0];
        14: dut.u_slice_3.\g_table[2].u_table_ram.u_macro .memory[fault_row][fault_bit] = fault_value[0];
        15: dut.u_slice_3.\g_table[3].u_table_ram.u_macro .memory[fault_row][fault_bit] = fault_value[0];
        16: dut.u_slice_4.\g_table[0].u_table_ram.u_macro .memory[fault_row][fault_bit] = fault_value[0];
        17: dut.u_slice_4.\g_table[1].u_table_ram.u_macro .memory[fault_row][fault_bit] = fault_value[0];
        18: dut.u_slice_4.\g_table[2].u_table_ram.u_macro .memory[fault_row][fault_bit] = fault_value[0];
        19: dut.u_slice_4.\g_table[3].u_table_ram.u_macro .memory[fault_row][fault_bit] = fault_value[0];
        20: dut.u_slice_5.\g_table[0].u_table_ram.u_macro .memory[fault_row][fault_bit] = fault_value[0];
        21: dut.u_slice_5.\g_table[1].u_table_ram.u_macro .memory[fault_row][fault_bit] = fault_value[0];
        22: dut.u_slice_5.\g_table[2].u_table_ram.u_macro .memory[fault_row][fault_bit] = fault_value[0];
        23: dut.u_slice_5.\g_table[3].u_table_ram.u_macro .memory[fault_row][fault_bit] = fault_value[0];
        24: dut.u_slice_6.\g_table[0].u_table_ram.u_macro .memory[fault_row][fault_bit] = fault_value[0];
        25: dut.u_slice_6.\g_table[1].u_table_ram.u_macro .memory[fault_row][fault_bit] = fault_value[0];
        26: dut.u_slice_6.\g_table[2].u_table_ram.u_macro .memory[fault_row][fault_bit] = fault_value[0];
        27: dut.u_slice_6.\g_table[3].u_table_ram.u_macro .memory[fault_row][fault_bit] = fault_value[0];
        28: dut.u_slice_7.\g_table[0].u_table_ram.u_macro .memory[fault_row][fault_bit] = fault_value[0];
        29: dut.u_slice_7.\g_table[1].u_table_ram.u_macro .memory[fault_row][fault_bit] = fault_value[0];
        30: dut.u_slice_7.\g_table[2].u_table_ram.u_macro .memory[fault_row][fault_bit] = fault_value[0];
        31: dut.u_slice_7.\g_table[3].u_table_ram.u_macro .memory[fault_row][fault_bit] = fault_value[0];
        default: ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Raster ports stay closed
  // --------------------------------------------------------------------------
  // Every raster port offers a fragment throughout, and none may be taken
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (checking && rast_ready !== 4'h0) begin
      error($sformatf("rast_ready %b in mbist mode", rast_ready));
    end
    if (checking && depth_valid !== 4'h0) begin
      error($sformatf("depth_valid %b in mbist mode", depth_valid));
    end
  end

  // --------------------------------------------------------------------------
  // AHB-Lite master
  // --------------------------------------------------------------------------
  task automatic ahb_read(input  logic [11:0] address,
                          output logic [31:0] read_data);
    int wait_cycles;
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;

    wait_cycles = 0;
    do begin
      @(posedge hclk);
      wait_cycles++;
    end while (ahb_hready !== 1'b1 && wait_cycles < AHB_TIMEOUT);

    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;

    do begin
      @(posedge hclk);
      wait_cycles++;
    end while (ahb_hreadyout !== 1'b1 && wait_cycles < AHB_TIMEOUT);

    read_data = ahb_hrdata;
    if (wait_cycles >= AHB_TIMEOUT) begin
      error($sformatf("AHB read of 0x%03h got no response", address));
    end else if (ahb_hresp !== 1'b0) begin
      error($sformatf("AHB read of 0x%03h got response %b", address, ahb_hresp));
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  logic [31:0] expected_map;
  logic [31:0] status;
  logic [31:0] map;
  int          done_cycles;

  initial begin
    rast_valid = 4'hF;
    for (int p = 0; p < 4; p++) begin
      rast_data[p] = {$urandom, $urandom, $urandom, $urandom};
    end

    // mbist_mode is set before and throughout the resets
    fork
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
        #(HCLK_HALF_PS / 3);
        hresetn = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        #(CLK_HIGH_PS / 3);
        rst_n = 1'b1;
      end
    join
    checking = 1'b1;
    $display("MBIST RESET released at %0d ps", $time);

    done_cycles = 0;
    while (mbist_done !== 1'b1 && done_cycles < DONE_TIMEOUT) begin
      @(posedge clk);
      done_cycles++;
    end
    if (mbist_done !== 1'b1) begin
      error($sformatf("mbist_done is %b after %0d cycles", mbist_done, DONE_TIMEOUT));
      finish_run();
    end
    $display("MBIST DONE after %0d cycles of clk at %0d ps", done_cycles, $time);

    // Results settle before the register reads
    repeat (4) @(posedge clk);
    ahb_read(12'h008, status);
    ahb_read(12'h00C, map);
    expected_map = fault ? (32'h1 << (fault_slice * 4 + fault_macro)) : 32'h0;
    $display("MBIST RESULT mbist_done %b mbist_fail %b STATUS 0x%08h MBIST_MAP 0x%08h",
             mbist_done, mbist_fail, status, map);
    $display("MBIST EXPECTED mbist_fail %b MBIST_MAP 0x%08h", expected_map != 0, expected_map);
    if (mbist_fail !== (expected_map != 0)) begin
      error($sformatf("mbist_fail %b, expected %b", mbist_fail, expected_map != 0));
    end
    if (status[3:2] !== {expected_map != 0, 1'b1}) begin
      error($sformatf("STATUS MBIST_FAIL, MBIST_DONE %b, expected %b",
                      status[3:2], {expected_map != 0, 1'b1}));
    end
    if (map !== expected_map) begin
      error($sformatf("MBIST_MAP 0x%08h, expected 0x%08h", map, expected_map));
    end
    for (int i = 0; i < 32; i++) begin
      if (map[i] === 1'b1) begin
        $display("MBIST FAILING slice %0d macro %0d", i / 4, i % 4);
      end
    end
    finish_run();
  end

endmodule
