# ============================================================================
# cts_top.tcl
# Top clock trees with the slices fed early
# ============================================================================

source flow/setup.tcl
source flow/clock_report.tcl
source flow/regions.tcl

read_design $out_dir/4_scan.odb

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set reports    $out_dir/reports

set_dont_use [lsearch -all -inline -not $dont_use SDF*]
set_routing_layers -signal $signal_layers -clock M4-M7

# ----------------------------------------------------------------------------
# Slices off the tree
# ----------------------------------------------------------------------------
# With the slices on it, the builder balanced each slice's clock pin
# against the top's registers through a macro tree and 443 delay buffers,
# and put the top's registers 1.87 ns behind the clock port. The slices'
# pins are taken off the net here and fed from the root after the tree, so
# that each slice's own tree ends near the top's registers.
set slice_terms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hz_slice"} {
    set iterm [$inst findITerm clk]
    $iterm disconnect
    lappend slice_terms $iterm
  }
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# Clock wires are estimated on M5, as in the slice.
set clock_buffer BUFx12_ASAP7_75t_$vt_tag
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -dont_use_dummy_load -repair_clock_nets

set ::clock_tree_built 1
read_sdc $::env(SDC)

# ----------------------------------------------------------------------------
# Slice clock
# ----------------------------------------------------------------------------
# Each slice's clock pin hangs on a buffer of its own, driven from the
# clock port's net ahead of the root buffer and placed at the pin. Repair
# then buffers the long wires from the west edge to the spine.
set port_net   [[$block findBTerm clk] getNet]
set buffer_master [[ord::get_db] findMaster $clock_buffer]
foreach iterm $slice_terms {
  set inst   [$iterm getInst]
  set name   [$inst getName]
  lassign [$iterm getAvgXY] found x y
  set driver [odb::dbInst_create $block $buffer_master "slice_clock_buffer_$name"]
  $driver setLocation [expr {$x - [$buffer_master getWidth]}] $y
  $driver setPlacementStatus PLACED
  [$driver findITerm A] connect $port_net
  set net    [odb::dbNet_create $block "slice_clock_$name"]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  $iterm connect $net
}
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

set mean       [mean_clock_arrival clk ss]
set file [open $reports/cts_slice_clock.txt w]
puts $file [format "%-32s %10.1f ps" "Mean register arrival, SS" $mean]
foreach iterm $slice_terms {
  set pin    [get_pins [[$iterm getInst] getName]/clk]
  set found  [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  puts $file [format "%-32s %10.1f ps" "[[$iterm getInst] getName] clock pin, SS" [expr {[dict get $found clk ss] * 1e12}]]
}
close $file
puts [read [open $reports/cts_slice_clock.txt]]

join_regions
detailed_placement -max_displacement {120 120}
estimate_parasitics -placement

report_clocks $reports/cts_clock_before_repair.txt $corners

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Both corners are loaded, so setup is repaired against SS and hold against
# FF as well as SS, with the slice's hold margin.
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

write_db $out_dir/5_cts.odb
