# ============================================================================
# place.tcl
# Global and detailed placement with design repair
# ============================================================================

source flow/setup.tcl

read_design $out_dir/3_pdn.odb

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set reports    $out_dir/reports

# The scan swap has made every flop an SDFH, which may now be resized.
set_dont_use [lsearch -all -inline -not $dont_use SDF*]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
buffer_ports -buffer_cell $buffer

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The target density sits 15 points above the cells' share of the rows,
# which leaves room for the routability inflation. With ten, the top's
# inflated cells outgrew the target and global placement diverged.
set row_area   0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
set cell_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set density    [expr {min(0.90, $cell_area / $row_area + 0.15)}]

global_placement -timing_driven -routability_driven -density $density
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
repair_design
detailed_placement
optimize_mirroring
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
