# ============================================================================
# route_global.tcl
# Global routing and repair on global routes
# ============================================================================

source flow/setup.tcl
source flow/scan_chains.tcl
source flow/regions.tcl
source flow/routing_layers.tcl

# The tree is built, so the constraints count the port budgets from the
# mean clock arrival.
set ::clock_tree_built 1
read_design $out_dir/5_cts.odb

set block      [ord::get_db_block]
set reports    $out_dir/reports

set_dont_use [lsearch -all -inline -not $dont_use SDF*]

proc slack_line {label scene side} {
  set scene [sta::find_scene $scene]
  return [format "%-32s %10.1f ps %10.1f ps" $label \
    [expr {min(0.0, [sta::worst_slack_scene $scene $side] * 1e12)}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
}

# ----------------------------------------------------------------------------
# Scan segment ends
# ----------------------------------------------------------------------------
# The top's stitch orders flops by location, and it ended chain 2's own
# segment on a reset synchronizer's first stage. The hold repair below
# covers the swapped flops' new scan paths.
move_synchronizer_segment_ends $reports/route_scan_swaps.txt

# ----------------------------------------------------------------------------
# Nets beside the notches
# ----------------------------------------------------------------------------
# Beside a notch no layer crosses a slice row, so a net with pins in one
# notch column both above and below a notch must run out past the notch's
# edge. The global router searches only a little beyond each pair of pins
# that it joins, and kept such nets straight through the notches, 90 cells
# of zero capacity each. The buffers and inverters on the side of the notch
# with fewer of the net's pins move to their mirror image about the notch's
# edge before global routing. Moved into one column just past the edge, as
# at first, their nets jogged back over the slices beside that column.
# Clock nets move too, since the AHB clock's buffers stood in the notch
# columns of slices 4 and 6 and left its ten nets across both notches.
set dbu        [$block getDbUnitsPerMicron]
set notches    {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq [lindex [split $signal_layers -] 1]} {
    lappend notches [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set die_centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]

set moved      0
set unmoved    {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  foreach notch $notches {
    lassign $notch left bottom right top
    set below {}
    set above {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found || $x < $left || $x > $right} {
        continue
      }
      if {$y < $bottom} {
        lappend below $iterm
      } elseif {$y > $top} {
        lappend above $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set x   [expr {([$box xMin] + [$box xMax]) / 2}]
      set y   [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x >= $left && $x <= $right} {
        if {$y < $bottom} {
          lappend below $bterm
        } elseif {$y > $top} {
          lappend above $bterm
        }
      }
    }
    if {![llength $below] || ![llength $above]} {
      continue
    }
    set sides [lsort -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} [list $below $above]]
    set targets {}
    foreach side $sides {
      foreach pin $side {
        if {![string match *dbITerm $pin]} {
          continue
        }
        set inst [$pin getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && ![$inst isFixed]} {
          lappend targets $inst
        }
      }
      if {[llength $targets]} {
        break
      }
    }
    if {![llength $targets]} {
      lappend unmoved [$net getName]
      break
    }
    foreach inst $targets {
      lassign [$inst getLocation] x y
      if {$left + $right < 2 * $die_centre} {
        set x [expr {2 * $right - $x}]
      } else {
        set x [expr {2 * $left - $x - [[$inst getMaster] getWidth]}]
      }
      $inst setLocation $x $y
      incr moved
    }
    break
  }
}
# Hold buffers along the south edge keep two sites free on either side in
# the top's legalizations from here on. The tree stage's hold repair puts
# the retire inputs' chains at their pins, where the 5 um bins held up to
# 106 hold buffers at 93%, and the fifth pass's router left 149 of its last
# 160 violations there. Cells within 5 um of the west and east edges keep
# none, since the detailed placer crashed (signal 11 in its padding check)
# with those padded as well. The padding is a spreading aid, not a rule, so
# it is taken off again before the placement check.
proc pad_edge_hold_buffers {sites} {
  if {$::level ne "hz_top"} {
    return
  }
  set block  [ord::get_db_block]
  set die    [$block getDieArea]
  set dbu    [$block getDbUnitsPerMicron]
  set reach  [expr {15 * $dbu}]
  set margin [expr {5 * $dbu}]
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] - [$die yMin] < $reach
        && [$box xMin] - [$die xMin] > $margin && [$die xMax] - [$box xMax] > $margin} {
      dpl::set_padding_inst $inst $sites $sites
    }
  }
}

join_regions
pad_north_region
pad_edge_hold_buffers 2
detailed_placement
pad_edge_hold_buffers 0
check_placement -verbose
set file [open $reports/route_notch_moves.txt w]
puts $file "Cells moved past a notch's edge: $moved"
puts $file "Signal nets beside a notch with no buffer or inverter to move: [llength $unmoved]"
foreach name $unmoved {
  puts $file "  $name"
}
close $file

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# Signals stay on the level's own layers, M2 to M6 in the slice and M2 to
# M7 at the top, with the adjustments that routing_layers.tcl gives.
set_global_routing_layers

utl::teeStringBegin
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $reports/route_congestion.rpt
set global_text [utl::teeStringEnd]

proc overflow_of {text} {
  set overflow -1
  regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $text -> overflow
  return $overflow
}
set overflow   [overflow_of $global_text]

# ----------------------------------------------------------------------------
# Overflow allowance
# ----------------------------------------------------------------------------
# The top's first pass goes on to detailed routing with at most 3 units of
# overflow. Thirty rounds left 3 and fifty left 2, on one net from a north
# band register over slice 1, jogged across the slice's edge into the spine
# where it is full. Routing that net again incrementally, with its register
# moved over the spine, stopped with GRT-0232. The slice allows none.
set overflow_limit [dict get {hz_slice 0 hz_top 3} $level]

set file [open $reports/route_global.txt w]
puts $file $global_text
close $file

# Overflow stops the stage, with the routes kept for a look at them.
if {$overflow < 0 || $overflow > $overflow_limit} {
  write_db $out_dir/6_global.failed.odb
  error "Global routing left an overflow of $overflow, see $reports/route_congestion.rpt"
}
check_guide_layers

estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Slew and capacitance on global routes
# ----------------------------------------------------------------------------
# At the top the global routes of the spine's data paths run longer than the
# placement's estimate, and 357 pins exceeded the slew limit on them. In the
# incremental session below, repair_design's buffers over the slices, where
# there are no rows, stopped its legalization (DPL-0036). At the top the
# repair therefore runs here, on the routes of a complete global routing,
# and its buffers go to the rows of the spine and channels within 120 um
# before the top is routed again. A second round takes the nets that the
# new routes lengthen.
proc electrical_violations {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  return [regexp -all {VIOLATED} [utl::teeStringEnd]]
}

set electrical_lines [list [format "%-32s %10d" "Slew and cap pins, global routes" [electrical_violations]]]
if {$level eq "hz_top"} {
  for {set round 1} {$round <= 2} {incr round} {
    repair_design
    join_regions
    pad_north_region
    pad_edge_hold_buffers 2
    detailed_placement -max_displacement {120 120}
    utl::teeStringBegin
    global_route -congestion_iterations 30 -allow_congestion -verbose
    set overflow [overflow_of [utl::teeStringEnd]]
    if {$overflow < 0 || $overflow > $overflow_limit} {
      write_db $out_dir/6_global.failed.odb
      error "Global routing after repair_design left an overflow of $overflow"
    }
    estimate_parasitics -global_routing
    lappend electrical_lines [format "%-32s %10d" "After repair_design, round $round" [electrical_violations]]
  }
}
set file [open $reports/route_global_electrical.txt w]
puts $file [join $electrical_lines "\n"]
close $file

set timing_lines [list \
  [format "%-32s %13s %13s" "After global routing" WNS TNS] \
  [slack_line "Setup, SS" ss max] \
  [slack_line "Hold, FF" ff min]]

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# Setup is repaired with a margin, since the extracted wires of the first
# routed slice read 21 ps worse at SS than the global routes. The routes
# before repair are kept, since a failed repair leaves cells unplaced.
write_db $out_dir/6_global.unrepaired.odb

# The repair legalizes its new cells at once in incremental routing, before
# they can join a group, and the detailed placer keeps a cell out of every
# region whose group it is not in, inclusive or exclusive. The south band's
# 1,056 hold buffers thus found no row within reach (DPL-0036). The fences
# have served placement and the tree, so they are removed here.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Each global_route call sets the congestion allowance anew, and the repair
# reroutes its changed nets under the allowance of -start_incremental. The
# top's allowed overflow otherwise stopped the hold repair (GRT-0232). The
# call also resets the congestion iterations to 50, which each of the
# repair's reroutes then ran over the allowed overflow, about 10 s a round.
# One iteration a reroute leaves the overflow to the final reroute below.
global_route -start_incremental -allow_congestion -congestion_iterations 1

# The top's repair_design ran before this session.
if {$level ne "hz_top"} {
  repair_design
}
repair_timing -setup -setup_margin 25 -verbose

# Each hold buffer at the top reroutes its nets in the router's maze stage
# over the whole grid, about 4 s a buffer even with one congestion
# iteration. The top's tree stage repairs hold on placement estimates, and
# here the top takes at most 0.3% of its cells as hold buffers, about 200,
# for what the global routes add. The repair stops with an error at that
# limit, and what it placed by then stays.
if {$level eq "hz_top"} {
  if {[catch {repair_timing -hold -hold_margin 0 -max_buffer_percent 0.3 -verbose} message]} {
    puts "Hold repair stopped: $message"
  }
} else {
  repair_timing -hold -hold_margin 10 -verbose
}
pad_edge_hold_buffers 2
detailed_placement -max_displacement {120 120}
file delete -force $reports/route_congestion_repair.rpt
global_route -end_incremental -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $reports/route_congestion_repair.rpt
set repair_overflow 0
if {[file exists $reports/route_congestion_repair.rpt]} {
  set file [open $reports/route_congestion_repair.rpt]
  foreach {match units} [regexp -all -inline -line {overflow:(\d+)} [read $file]] {
    incr repair_overflow $units
  }
  close $file
}
if {$repair_overflow > $overflow_limit} {
  write_db $out_dir/6_global.failed.odb
  error "Global routing after repair left an overflow of $repair_overflow, see $reports/route_congestion_repair.rpt"
}
check_guide_layers

estimate_parasitics -global_routing
lappend timing_lines \
  [format "%-32s %13s %13s" "After repair" WNS TNS] \
  [slack_line "Setup, SS" ss max] \
  [slack_line "Hold, FF" ff min]
set file [open $reports/route_global_timing.txt w]
puts $file [join $timing_lines "\n"]
close $file
puts [read [open $reports/route_global_timing.txt]]

report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $reports/route_global_paths.txt

# Detailed routing starts only when setup is nearly met, since it takes
# about two hours here and cannot recover slack.
set setup_floor -20.0
set setup_wns [expr {[sta::worst_slack_scene [sta::find_scene ss] max] * 1e12}]
if {$setup_wns < $setup_floor} {
  write_db $out_dir/6_global.failed.odb
  error "Setup at SS is [format %.1f $setup_wns] ps after global routing, below $setup_floor ps"
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit's technology LEF has no antenna rules, so the repair on global
# routes finds nothing to do. The check after detailed routing stands.
repair_antennas -iterations 3

write_db $out_dir/6_global.odb
