# ============================================================================
# cts.tcl
# Clock tree with setup and hold repair
# ============================================================================

source flow/setup.tcl
source flow/clock_report.tcl
source flow/regions.tcl

read_design $out_dir/4_scan.odb

set block      [ord::get_db_block]
set reports    $out_dir/reports

set_dont_use [lsearch -all -inline -not $dont_use SDF*]
set clock_layers [dict get {hz_slice M4-M6 hz_top M4-M7} $level]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Clock wires are estimated on M5 (set_wire_rc in setup.tcl). The builder
# sees each clock gate as a sink with the insertion delay of the tree
# behind it, so gated registers and the macros' rclk and wclk gates are
# balanced against the free registers. Dummy loads are left out, since
# they did not narrow the spread and cost about 400 cells.
set clock_buffer BUFx12_ASAP7_75t_$vt_tag
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -dont_use_dummy_load -repair_clock_nets

# Port budgets count from the mean clock arrival once the tree stands, so
# the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)

join_regions
detailed_placement -max_displacement {120 120}
estimate_parasitics -placement

report_clocks $reports/cts_clock_before_repair.txt $corners
report_checks -path_delay min -to [get_pins -hierarchical */SI] -scenes ff \
  -group_path_count 5 -format end -digits 1 > $reports/cts_scan_hold_before_repair.txt

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Both corners are loaded, so setup is repaired against SS and hold against
# FF as well as SS. The hold margin covers the step from placement
# estimates to extracted wires, and hold inside the slice reads a few ps
# worse in flat timing of the top.
set hold_margin 10

repair_timing -setup -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

join_regions
detailed_placement -max_displacement {120 120}
check_placement -verbose
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set port_skew [report_clocks $reports/cts_clock.txt $corners]

report_checks -path_delay max -scenes ss -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
  -digits 1 > $reports/cts_setup_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
  -digits 1 > $reports/cts_hold_paths.txt

set clock_buffers 0
set hold_buffers 0
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  incr cells
  if {[string match clkbuf* [$inst getName]]} {
    incr clock_buffers
  } elseif {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}

set file [open $reports/cts_summary.txt w]
puts $file [format "%-32s %10d" "Standard cells" $cells]
puts $file [format "%-32s %10d" "Clock buffers" $clock_buffers]
puts $file [format "%-32s %10d" "Hold buffers" $hold_buffers]
foreach corner $corners {
  puts $file [format "%-32s %10.1f ps" "Mean insertion delay, [string toupper $corner]" [mean_clock_arrival clk $corner]]
}
puts $file [format "%-32s %10.1f ps" "Port registers from the mean" $port_skew]
puts $file [format "%-32s %10.1f ps" "Setup WNS, SS" [expr {min(0.0, [sta::worst_slack_scene [sta::find_scene ss] max] * 1e12)}]]
puts $file [format "%-32s %10.1f ps" "Setup TNS, SS" [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene ss] max] * 1e12}]]
puts $file [format "%-32s %10.1f ps" "Hold WNS, FF" [expr {min(0.0, [sta::worst_slack_scene [sta::find_scene ff] min] * 1e12)}]]
puts $file [format "%-32s %10.1f ps" "Hold TNS, FF" [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene ff] min] * 1e12}]]
close $file
puts [read [open $reports/cts_summary.txt]]

# Port registers more than 30 ps from the mean arrival fail the clock
# check of sign-off at ASAP7.
if {$port_skew > 30.0} {
  write_db $out_dir/5_cts.failed.odb
  error "Port registers stand [format %.1f $port_skew] ps from the mean clock arrival"
}
file delete -force $out_dir/5_cts.failed.odb
write_db $out_dir/5_cts.odb
