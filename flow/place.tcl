# ============================================================================
# place.tcl
# Global and detailed placement with design repair
# ============================================================================

source flow/setup.tcl
source flow/regions.tcl

read_design $out_dir/3_pdn.odb

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set reports    $out_dir/reports

# Placement is the first stage that estimates routing, and every checkpoint
# from here on keeps the layers.
set_routing_layers -signal $signal_layers

# The scan swap has made every flop an SDFH, which may now be resized.
set_dont_use [lsearch -all -inline -not $dont_use SDF*]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
buffer_ports -buffer_cell $buffer

# A port's buffer joins the region at its pin, if any, so that the fence
# keeps it at its edge. Supply and clock ports have no buffer.
set reach      [expr {round(2.0 * $dbu)}]
foreach bterm [$block getBTerms] {
  set net    [$bterm getNet]
  lassign [$bterm getFirstPinLocation] placed x y
  if {!$placed || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst   [[lindex [$net getITerms] 0] getInst]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] - $reach && $x <= [$box xMax] + $reach
          && $y >= [$box yMin] - $reach && $y <= [$box yMax] + $reach
          && [$inst getGroup] eq "NULL"} {
        [$region getGroups] addInst $inst
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The target density sits 15 points above the cells' share of the rows in
# the fullest place: a region, or the core outside the regions. That leaves
# room for the routability inflation. With ten, the top's inflated cells
# outgrew the target and global placement diverged.
set row_area   0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
set cell_area  0.0
array set region_area {}
array set member_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      set name [[$group getRegion] getName]
      set member_area($name) [expr {([info exists member_area($name)] ? $member_area($name) : 0.0) + $area}]
    }
  }
}
foreach region [$block getRegions] {
  set name [$region getName]
  set region_area($name) 0.0
  foreach box [$region getBoundaries] {
    set region_area($name) [expr {$region_area($name) + [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
  }
  set row_area  [expr {$row_area - $region_area($name)}]
  set cell_area [expr {$cell_area - $member_area($name)}]
}
set share      [expr {$cell_area / $row_area}]
foreach name [array names region_area] {
  set share [expr {max($share, $member_area($name) / $region_area($name))}]
}
set density    [expr {min(0.90, $share + 0.15)}]

# The one target density follows the fullest region, the south band, and
# packed the north region's cells around the spine's north end, 55.5% of
# the area there with 5 um bins at 93%, where the router then left most of
# its violations. A partial blockage over the spine's mouth, half a spine
# to either side, caps the density there in global placement. The
# detailed placer would take it for a hard blockage, so it goes before
# legalization, and the padding keeps the spread in later stages.
set mouth_blockage NULL
set north      [$block findRegion north]
if {$north ne "NULL"} {
  set die_centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
  set spine_west [[$block getDieArea] xMin]
  set spine_east [[$block getDieArea] xMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {[$box xMax] <= $die_centre} {
        set spine_west [expr {max($spine_west, [$box xMax])}]
      } elseif {[$box xMin] >= $die_centre} {
        set spine_east [expr {min($spine_east, [$box xMin])}]
      }
    }
  }
  set reach      [expr {($spine_east - $spine_west) / 2}]
  set box        [lindex [$north getBoundaries] 0]
  set mouth_blockage [odb::dbBlockage_create $block [expr {$spine_west - $reach}] [$box yMin] \
    [expr {$spine_east + $reach}] [$box yMax]]
  $mouth_blockage setMaxDensity 75
}

# At the top, the routability estimate counts the tiles over the slices,
# where only M7 is open to it. It read 1.4 to 1.5 wherever the cells stood,
# inflated nothing, and left the router's state behind, which slowed the
# repair after it past 20 minutes. A buffer that timing-driven placement
# keeps belongs to no group, and the fences would push it out of its region.
# A level with regions is placed for wire length, and repair follows.
if {[llength [$block getRegions]]} {
  global_placement -density $density
} else {
  global_placement -timing_driven -routability_driven -density $density
}
if {$mouth_blockage ne "NULL"} {
  odb::dbBlockage_destroy $mouth_blockage
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# The scan enable reaches every flop, 14,800 pins at the top. Repair built
# its Steiner tree again after each buffer that it added, and stalled there
# for over 20 minutes. One buffer first takes the loads in each 15 um tile,
# and stands at their center. The enable is bounded at half the 100 MHz
# shift cycle.
set scan_flop  [lindex [get_cells -filter "ref_name =~ SDFH*"] 0]
set scan_net   [get_nets -of_objects [get_pins -of_objects $scan_flop -filter "name == SE"]]
set tile       [expr {15.0 * $dbu}]
foreach pin [get_pins -of_objects $scan_net -filter "direction == input"] {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set key    [expr {int($x / $tile)}]_[expr {int($y / $tile)}]
  lappend tile_loads($key) $pin
  lappend tile_x($key) $x
  lappend tile_y($key) $y
}
foreach key [array names tile_loads] {
  set count  [llength $tile_loads($key)]
  if {$count > 1} {
    set x      [expr {[tcl::mathop::+ {*}$tile_x($key)] / $count / $dbu}]
    set y      [expr {[tcl::mathop::+ {*}$tile_y($key)] / $count / $dbu}]
    insert_buffer -buffer_cell $buffer -net $scan_net -load_pins $tile_loads($key) \
      -location [list $x $y] -buffer_name scan_enable_$key -net_name scan_enable_$key
  }
}

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
repair_design

# Setup repair aims 20 ps past zero, which the legalization below and the
# clock tree's skew may take back.
repair_timing -setup -setup_margin 20

# A cell that repair added belongs to no group. One that stands in a region
# joins it, or legalization would move it out of the fence.
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box    [$inst getBBox]
  set x      [expr {([$box xMin] + [$box xMax]) / 2}]
  set y      [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach region [$block getRegions] {
    foreach region_box [$region getBoundaries] {
      if {$x >= [$region_box xMin] && $x <= [$region_box xMax]
          && $y >= [$region_box yMin] && $y <= [$region_box yMax]} {
        [$region getGroups] addInst $inst
      }
    }
  }
}

# Repair puts repeaters on the straight line between pins, and some stand
# over a slice, where no row is. Those beside a fence must go round it to
# the spine, up to 100 um away.
pad_north_region
detailed_placement -max_displacement {120 120}
optimize_mirroring

# Port buffers and repair cells join the supplies
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------
report_wns -digits 1 > $reports/place_wns.txt
report_tns -digits 1 >> $reports/place_wns.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  -digits 1 > $reports/place_paths.txt

utl::teeStringBegin
check_setup -verbose
set setup_text [utl::teeStringEnd]
set file [open $reports/place_check_setup.txt w]
puts $file $setup_text
close $file
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $setup_text -> unconstrained

# ----------------------------------------------------------------------------
# Area and cells
# ----------------------------------------------------------------------------
# Utilization counts cells and macros over the core less the hard
# blockages outside the macros, which is the L at the slice.
proc box_area {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / ($dbu * $dbu)}]
}

proc overlap_area {a b} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set dx  [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
  set dy  [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
  return [expr {max(0, $dx) * max(0, $dy) / double($dbu * $dbu)}]
}

set core       [$block getCoreArea]
set free_area  [box_area $core]
set macro_boxes {}
set macro_area 0.0
set cell_area  0.0
set cells      0
set taps       0
set flops      0
array set vt_count {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macro_boxes [$inst getBBox]
    set macro_area [expr {$macro_area + [box_area [$inst getBBox]]}]
    continue
  }
  set cell_area [expr {$cell_area + [box_area [$inst getBBox]]}]
  incr cells
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
  }
  if {[string match SDFH* [$master getName]]} {
    incr flops
  }
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> tag]} {
    incr vt_count($tag)
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getInstance] ne "NULL"} {
    continue
  }
  set box [$blockage getBBox]
  set macro_overlap 0.0
  foreach macro_box $macro_boxes {
    set macro_overlap [expr {$macro_overlap + [overlap_area $box $macro_box]}]
  }
  if {$macro_overlap == 0.0} {
    set free_area [expr {$free_area - [overlap_area $box $core]}]
  }
}

set file [open $reports/place_summary.txt w]
puts $file [format "%-28s %10d" "Instances" [expr {$cells + [llength $macro_boxes]}]]
puts $file [format "%-28s %10d" "Standard cells" $cells]
puts $file [format "%-28s %10d" "Taps" $taps]
puts $file [format "%-28s %10d" "Scan flops" $flops]
puts $file [format "%-28s %10d" "Macros" [llength $macro_boxes]]
puts $file [format "%-28s %10.1f um2" "Standard cell area" $cell_area]
puts $file [format "%-28s %10.1f um2" "Macro area" $macro_area]
puts $file [format "%-28s %10.1f um2" "Core less blockages" $free_area]
puts $file [format "%-28s %10.1f %%" "Utilization" [expr {100 * ($cell_area + $macro_area) / $free_area}]]
puts $file [format "%-28s %10.1f %%" "Cells outside macros" [expr {100 * $cell_area / ($free_area - $macro_area)}]]
puts $file [format "%-28s %10.2f" "Global placement density" $density]
foreach region [$block getRegions] {
  set area 0.0
  foreach inst [[$region getGroups] getInsts] {
    set area [expr {$area + [box_area [$inst getBBox]]}]
  }
  set boundary 0.0
  foreach box [$region getBoundaries] {
    set boundary [expr {$boundary + [box_area $box]}]
  }
  puts $file [format "%-28s %10.1f %%" "Region [$region getName]" [expr {100 * $area / $boundary}]]
}
foreach {vt tag} {LVT L RVT R SLVT SL} {
  puts $file [format "%-28s %10d %6.1f %%" "$vt cells" $vt_count($tag) [expr {100.0 * $vt_count($tag) / $cells}]]
}
puts $file [format "%-28s %10.1f ps" "Worst setup slack, SS" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $file [format "%-28s %10.1f ps" "Total negative slack, SS" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $file [format "%-28s %10d" "Unconstrained endpoints" $unconstrained]
close $file
puts [read [open $reports/place_summary.txt]]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Stop on an illegal cell or macro, an unconstrained endpoint or a supply
# pin off the grid, keeping the database for a look.
set failures {}
if {[catch {check_placement -verbose} message]} {
  lappend failures $message
}
if {$unconstrained > 0} {
  lappend failures "$unconstrained unconstrained endpoints"
}
set die        [$block getDieArea]
set grid       [[ord::get_db_tech] getManufacturingGrid]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[overlap_area $box $die] < [box_area $box]
      || [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend failures "macro [$inst getName] off the die or the grid"
  }
  foreach other_box $macro_boxes {
    if {$other_box ne $box && [overlap_area $box $other_box] > 0} {
      lappend failures "macro [$inst getName] overlaps another"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "$net grid: $message"
  }
}
if {[llength $failures] > 0} {
  write_db $out_dir/4_place.failed.odb
  error "Placement checks failed: [join $failures {, }]"
}

file delete -force $out_dir/4_place.failed.odb
write_db $out_dir/4_place.odb

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
write_def $out_dir/4_place.def
set lefs [list $tech_lef {*}$cell_lefs $macro_lef]
if {$level eq "hz_top"} {
  lappend lefs [file normalize $slice_views/hz_slice.lef]
}
exec klayout -zz -r flow/layout_image.py -rd def_file=$out_dir/4_place.def \
  -rd png=$reports/place.png -rd width=1600 -rd lefs=[join $lefs " "]
