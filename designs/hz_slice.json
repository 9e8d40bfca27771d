{
  "top": "hz_slice",
  "files": [
    "rtl/hz_pkg.sv",
    "rtl/hz_clock_gate.sv",
    "rtl/hz_input_fifo.sv",
    "rtl/hz_output_queue.sv",
    "rtl/hz_pixel_mask.sv",
    "rtl/hz_plane_eval.sv",
    "rtl/hz_scoreboard.sv",
    "rtl/hz_slice.sv",
    "rtl/hz_table_clear.sv",
    "rtl/hz_table_ram.sv",
    "rtl/hz_tile_test.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "hz_tb",
    "files": [
      "rtl/hz_ahb_slave.sv",
      "rtl/hz_depth_port.sv",
      "rtl/hz_input_xbar.sv",
      "rtl/hz_landing_buffer.sv",
      "rtl/hz_mbist_ctrl.sv",
      "rtl/hz_merge_xbar.sv",
      "rtl/hz_raster_port.sv",
      "rtl/hz_reg_block.sv",
      "rtl/hz_reset_sync.sv",
      "rtl/hz_spine_pipe.sv",
      "rtl/hz_sync.sv",
      "rtl/hz_top.sv",
      "tb/hz_reference_pkg.sv",
      "tb/hz_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=sustained",
      "+test=random",
      "+test=overlap",
      "+test=farplane",
      "+test=clear",
      "+test=reset_main",
      "+test=reset_fabric",
      "+test=strip",
      "+test=retire_errors",
      "+test=registers",
      "+test=mbist",
      "+test=order"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/hz_reference_pkg.sv",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": "rtl/macro/fakeregfile_128x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "sdc/hz_slice.flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_fragments_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Coarse-Z Filter: A Graphics Pipeline Unit to Reduce Depth Bandwidth, section 1.2"
    ]
  }
}
