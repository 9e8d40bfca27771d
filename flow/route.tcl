# ============================================================================
# route.tcl
# Detailed routing with fill
# ============================================================================

source flow/setup.tcl
source flow/scan_chains.tcl

set ::clock_tree_built 1
read_design $out_dir/6_global.odb

set reports    $out_dir/reports
set block      [ord::get_db_block]

# The global routing stage's overflow, for the summary
set file [open $reports/route_global.txt]
set overflow -1
set global_text [read $file]
regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $global_text -> overflow
close $file

# ----------------------------------------------------------------------------
# Slice edges
# ----------------------------------------------------------------------------
# A top placed on the slice's early abstract keeps that master, whose
# obstructions on M1 to M6 start 0.61 um above the final slice's. Each strip
# that the slice's views obstruct beyond the master becomes a blockage over
# every slice, so that no top wire runs over the final slice's wires below
# its lowest row. A top built on the final views gets none. The blockages
# are left out of global routing, where their 48 strips left 41 units of
# overflow at the spine edge of the west slices' pins, against 1 without
# them.
set slice_master [[ord::get_db] findMaster hz_slice]
set strips     {}
if {$slice_master ne "NULL"} {
  set view_db    [odb::dbDatabase_create]
  odb::read_lef $view_db $tech_lef
  odb::read_lef $view_db $slice_views/hz_slice.lef
  foreach box [[$view_db findMaster hz_slice] getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set counterpart 0
    foreach master_box [$slice_master getObstructions] {
      if {[[$master_box getTechLayer] getName] eq [$layer getName]
          && [$master_box xMin] == [$box xMin] && [$master_box xMax] == [$box xMax]
          && [$master_box yMax] == [$box yMax] && [$master_box yMin] >= [$box yMin]} {
        set counterpart 1
        if {[$master_box yMin] > [$box yMin]} {
          lappend strips [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$master_box yMin]]
        }
        break
      }
    }
    if {!$counterpart} {
      error "The slice's views obstruct [$layer getName] at [$box xMin] [$box yMin] [$box xMax] [$box yMax] where the placed master has no such obstruction"
    }
  }
  odb::dbDatabase_destroy $view_db
}
set blockages  0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $slice_master} {
    continue
  }
  set box    [$inst getBBox]
  set width  [$slice_master getWidth]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    error "Slice [$inst getName] stands in orientation $orient, and only N and FN are mapped"
  }
  foreach strip $strips {
    lassign $strip layer left bottom right top
    if {$orient eq "MY"} {
      lassign [list [expr {$width - $right}] [expr {$width - $left}]] left right
    }
    odb::dbObstruction_create $block [[$block getTech] findLayer $layer] \
      [expr {[$box xMin] + $left}] [expr {[$box yMin] + $bottom}] \
      [expr {[$box xMin] + $right}] [expr {[$box yMin] + $top}]
    incr blockages
  }
}
set file [open $reports/route_slice_edges.txt w]
puts $file "Strips that the slice's views obstruct beyond the placed master: [llength $strips]"
foreach strip $strips {
  puts $file [format "  %-4s %10d %10d %10d %10d" {*}$strip]
}
puts $file "Blockages over the slices: $blockages"
close $file

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# The router takes its layers from the routing layer settings, which the
# top's global routing widened to M8.
set_routing_layers -signal $signal_layers

# ROUTE_END_ITER stops the router after that iteration, for a run that
# has to end within a set time. Without it the router keeps its own
# schedule, and the route stage writes nothing until the router ends.
set router_options {}
if {[info exists ::env(ROUTE_END_ITER)]} {
  set router_options [list -droute_end_iter $::env(ROUTE_END_ITER)]
}
set start [clock seconds]
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1 {*}$router_options
set route_minutes [expr {([clock seconds] - $start) / 60.0}]

set antenna_nets [check_antennas -report_file $reports/route_antennas.txt]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Fillers only, since decap cells added after routing can break spacing to
# the wires.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

write_db $out_dir/6_route.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set file [open $reports/route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
}

utl::teeStringBegin
report_wire_length -summary -detailed_route
set length_text [utl::teeStringEnd]
set wire_length 0.0
set layer_lines {}
foreach {line layer value} [regexp -all -inline -line {^(M\d+)\s+([\d.]+)um.*$} $length_text] {
  set wire_length [expr {$wire_length + $value}]
  lappend layer_lines [format "%-32s %10.0f um" "Wire length, $layer" $value]
}

set file [open $reports/route_summary.txt w]
puts $file [format "%-32s %10d" "Global routing overflow" $overflow]
puts $file [format "%-32s %10d" "Router violations" $violations]
puts $file [format "%-32s %10d" "Antenna violations" $antenna_nets]
puts $file [format "%-32s %10.0f um" "Wire length" $wire_length]
puts $file [join $layer_lines "\n"]
puts $file [format "%-32s %10.1f min" "Detailed routing time" $route_minutes]
close $file
puts [read [open $reports/route_summary.txt]]

set chains     [dict get {hz_slice 4 hz_top 8} $level]
report_scan_chains $chains $reports/route_scan_chains.txt $reports/route_scan_order.txt

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
write_def $out_dir/6_route.def
exec klayout -zz -r flow/layout_image.py -rd def_file=$out_dir/6_route.def \
  -rd png=$reports/route.png -rd width=1600 \
  -rd lefs=[join [list $tech_lef {*}$cell_lefs $macro_lef {*}[glob -nocomplain $slice_views/hz_slice.lef]] " "]

# The ECO stage reroutes the nets of any router violation and fails if one
# is left, so the stage ends here with the extraction still to come.
if {$antenna_nets > 0} {
  error "Routing left $antenna_nets antenna violations"
}
