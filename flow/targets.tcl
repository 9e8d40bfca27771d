# ============================================================================
# targets.tcl
# Database against the specification's layout and clock targets
# ============================================================================

# The level, database, constraints and corners come from the environment,
# so that a planted fault can point the script at a scratch copy.
foreach {name value} {LEVEL hz_slice CORNERS "ss ff" THREADS 1 SPEF "" OUT_DIR build/reports} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
foreach name {ODB SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach file [list $::env(ODB) $::env(SDC)] {
  if {![file readable $file]} {
    error "missing input $file"
  }
}

source flow/setup.tcl
source flow/clock_report.tcl

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# The specification's limits. The locked limits hold no port window of
# their own, so the window is the specification's 30 ps, which is also
# sign-off's figure for ASAP7. Utilization and insertion delay are stated
# without a limit. The L is sized for 54% at the floorplan, and the tree
# and repair add cells after that.
set slvt_max_pct       32.0
set channel_max_um     12.0
set port_window_ps     30.0
set slice_count        8

set results  {}
set failures 0

proc figure {name limit measured verdict} {
  lappend ::results [list $name $limit $measured $verdict]
  if {$verdict eq "FAIL"} {
    incr ::failures
  }
}

proc percent {part whole} {
  return [format "%.1f%% (%d of %d)" [expr {100.0 * $part / $whole}] $part $whole]
}

# ----------------------------------------------------------------------------
# Database and constraints
# ----------------------------------------------------------------------------
# read_design stops on a constraint that names nothing.
set ::clock_tree_built 1
read_design $::env(ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um2 {box} {
  return [expr {([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin]) / ($::dbu * $::dbu)}]
}

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
# Every standard cell counts, taps included and filler and decap left out,
# as in the placement summary.
set cells 0
set slvt  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  figure "SLVT share of instances" "at most 32%" "cannot be computed, no standard cells" FAIL
} else {
  set share [expr {100.0 * $slvt / $cells}]
  figure "SLVT share of instances" [format "at most %.0f%%" $slvt_max_pct] [percent $slvt $cells] \
    [expr {$share <= $slvt_max_pct ? "PASS" : "FAIL"}]
}

# ----------------------------------------------------------------------------
# Utilization of the L
# ----------------------------------------------------------------------------
# The notch is the north-west quadrant of the slice's bounding box, as the
# slice floorplan cuts it. Cells and macros count, filler and decap do not.
if {$level eq "hz_slice"} {
  set die   [$block getDieArea]
  set core  [$block getCoreArea]
  set mid_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set mid_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set notch_width  [expr {max(0, min($mid_x, [$core xMax]) - [$core xMin])}]
  set notch_height [expr {max(0, [$core yMax] - max($mid_y, [$core yMin]))}]
  set l_area [expr {[um2 $core] - $notch_width * double($notch_height) / ($dbu * $dbu)}]

  set cell_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + [um2 [$inst getBBox]]}]
    }
  }
  if {$l_area <= 0.0} {
    figure "Utilization over the L" "54% at the start" "cannot be computed, no core outside the notch" FAIL
  } else {
    set utilization [expr {100.0 * $cell_area / $l_area}]
    figure "Utilization over the L" "54% at the start" \
      [format "%.1f%% of %.0f um2" $utilization $l_area] INFO
  }
}

# ----------------------------------------------------------------------------
# Channels between slice rows
# ----------------------------------------------------------------------------
# Slices that overlap in x form a column, and each gap between two slices
# of a column, one above the other, is a channel. Two columns of four
# slices give six.
if {$level eq "hz_top"} {
  set slices {}
  set unplaced {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "hz_slice"} {
      lappend slices $inst
      if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend unplaced [$inst getName]
      }
    }
  }

  set channels {}
  foreach upper $slices {
    set below {}
    foreach lower $slices {
      set a [$upper getBBox]
      set b [$lower getBBox]
      if {[$b yMax] <= [$a yMin] && [$b xMin] < [$a xMax] && [$a xMin] < [$b xMax]} {
        lappend below [expr {([$a yMin] - [$b yMax]) / double($dbu)}]
      }
    }
    if {[llength $below]} {
      lappend channels [list [tcl::mathfunc::min {*}$below] [$upper getName]]
    }
  }

  set expected [expr {$slice_count - 2}]
  if {[llength $slices] != $slice_count || [llength $unplaced] || [llength $channels] != $expected} {
    figure "Plain channels between slice rows" [format "at most %.0f um" $channel_max_um] \
      "cannot be computed, [llength $slices] slices, [llength $unplaced] unplaced, [llength $channels] channels of $expected" FAIL
  } else {
    set widest [lindex [lsort -real -decreasing -index 0 $channels] 0]
    lassign $widest width upper
    set widths [lmap channel [lsort -real -index 0 $channels] {format %.2f [lindex $channel 0]}]
    figure "Plain channels between slice rows" [format "at most %.0f um" $channel_max_um] \
      [format "%.2f um under %s, all %s" $width $upper [join $widths " "]] \
      [expr {$width <= $channel_max_um ? "PASS" : "FAIL"}]
  }
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# A database without tree buffers has no arrivals to judge, since its
# clock nets would be timed as one unbuffered wire.
set tree_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    incr tree_buffers
  }
}

set_propagated_clock [all_clocks]

# A SPEF path names its corner as CORNER, which stands for SS or FF.
if {$::env(SPEF) ne ""} {
  foreach corner $corners {
    set spef [string map [list CORNER [string toupper $corner]] $::env(SPEF)]
    if {![file readable $spef]} {
      error "missing input $spef"
    }
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}

set ports [port_registers]
foreach corner $corners {
  set label [string toupper $corner]
  set skew_name      "Port registers from the mean, $label"
  set insertion_name "Insertion delay, $label"
  set window [format "at most %.0f ps" $port_window_ps]
  if {$tree_buffers == 0} {
    figure $skew_name $window "cannot be computed, no clock tree" FAIL
    figure $insertion_name "none stated" "cannot be computed, no clock tree" FAIL
    continue
  }

  set mean [mean_clock_arrival clk $corner]
  set times [arrivals $ports $corner]
  if {$mean == 0.0 || ![llength $times]} {
    figure $skew_name $window "cannot be computed, [llength $times] port registers with an arrival" FAIL
  } else {
    set worst 0.0
    foreach time $times {
      set worst [expr {max($worst, abs($time - $mean))}]
    }
    figure $skew_name $window [format "%.1f ps (%d registers)" $worst [llength $times]] \
      [expr {$worst <= $port_window_ps ? "PASS" : "FAIL"}]
  }

  if {$mean == 0.0} {
    figure $insertion_name "none stated" "cannot be computed, no clock arrival" FAIL
  } else {
    figure $insertion_name "none stated" [format "%.1f ps" $mean] INFO
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
file mkdir $::env(OUT_DIR)
set report_file $::env(OUT_DIR)/targets_$level.txt
set file [open $report_file w]
puts $file "Targets of $level on $::env(ODB), corners [string toupper $corners]"
puts $file "Constraints $::env(SDC), parasitics [expr {$::env(SPEF) eq "" ? "estimated from placement" : $::env(SPEF)}]"
puts $file ""
puts $file [format "%-34s %-18s %-66s %s" Figure Limit Measured Result]
foreach result $results {
  lassign $result name limit measured verdict
  puts $file [format "%-34s %-18s %-66s %s" $name $limit $measured $verdict]
}
puts $file ""
if {$failures} {
  puts $file "TARGETS FAIL $level: $failures figures failed or cannot be computed"
} else {
  puts $file "TARGETS PASS $level"
}
close $file
puts [read [open $report_file]]

exit [expr {$failures ? 1 : 0}]
