# ============================================================================
# eco.tcl
# Timing, slew and routing ECO on the routed database
# ============================================================================

source flow/setup.tcl
source flow/routing_layers.tcl

set ::clock_tree_built 1
read_design $out_dir/6_route.odb

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set reports    $out_dir/reports

set_dont_use [lsearch -all -inline -not $dont_use SDF*]
set_global_routing_layers

proc slack_line {label scene side} {
  set scene [sta::find_scene $scene]
  set worst [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
  return [format "%-32s %10.1f ps %10.1f ps %10.1f ps" $label [expr {min(0.0, $worst)}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}] $worst]
}

proc timing_lines {title} {
  return [list \
    [format "%-32s %13s %13s %13s" $title WNS TNS "Worst slack"] \
    [slack_line "Setup, SS" ss max] \
    [slack_line "Hold, FF" ff min] \
    [slack_line "Hold, SS" ss min]]
}

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# Each scene reads the SPEF that the routed stage extracted for its corner
# with the kit's rules. Extraction is left out of this session, since it
# drops the router's patches from a database that is written again here.
foreach corner $corners {
  read_spef -corner $corner $out_dir/6_route_$corner.spef
}
read_sdc $::env(SDC)
foreach corner $corners {
  read_spef -corner $corner $out_dir/6_route_$corner.spef
}

set timing_lines [timing_lines "Before ECO, extracted"]
set setup_wns  [expr {[sta::worst_slack_scene [sta::find_scene ss] max] * 1e12}]
set hold_wns   [expr {[sta::worst_slack_scene [sta::find_scene ff] min] * 1e12}]

# Nets that the router left with a violation
set drc_nets   {}
if {[file exists $reports/route_drc.rpt]} {
  set file [open $reports/route_drc.rpt]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $file]] {
    foreach candidate [list $name [string map {\\ {}} $name]] {
      if {[$block findNet $candidate] ne "NULL" && $candidate ni $drc_nets} {
        lappend drc_nets $candidate
        break
      }
    }
  }
  close $file
}

# Clock gates over the slew limit. Repair leaves clock nets alone, and an
# ICGx1 drives a table macro's clock pin at 382 ps against 320 ps at SS.
report_check_types -max_slew -violators > $reports/eco_slew_before.txt
set file [open $reports/eco_slew_before.txt]
set slow_gates [lsort -unique [regexp -all -inline -line {^\S+(?=/GCLK\s)} [read $file]]]
close $file

# Without a change the routed database passes through as it is. The copy
# gets the current time, since file copy keeps the source's and make would
# then take the checkpoint for older than its stamp.
proc copy_through {reason} {
  file copy -force $::out_dir/6_route.odb $::out_dir/6_eco.odb
  file mtime $::out_dir/6_eco.odb [clock seconds]
  file delete -force $::reports/eco_summary.txt $::out_dir/6_eco.spef
  set file [open $::reports/eco_timing.txt w]
  puts $file [join [list {*}$::timing_lines $reason] "\n"]
  close $file
  puts [read [open $::reports/eco_timing.txt]]
  exit
}

if {$setup_wns >= 0.0 && $hold_wns >= 0.0 && ![llength $drc_nets] && ![llength $slow_gates]} {
  copy_through "No setup violation at SS, no hold violation at FF, no router violation and no slow clock gate, so 6_route.odb is copied through unchanged."
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
remove_fillers

# Cells, their placement and every net's pins before the repair
set old_master {}
set old_place  {}
foreach inst [$block getInsts] {
  dict set old_master [$inst getName] [[$inst getMaster] getName]
  dict set old_place  [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set old_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set old_pins [$net getName] [net_pins $net]
  }
}

# The hold margin covers the few ps by which hold inside the slice reads
# worse in flat timing of the top. The setup margin covers the changed nets,
# which are timed on their global routes until they are routed again.
set setup_margin 5
set hold_margin  10

global_route -start_incremental

# Each slow clock gate takes the next drive strength of its kind.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string map {\\ {}} [$inst getName]] in $slow_gates && [regexp {^ICGx1_(.*)$} $master -> suffix]} {
    $inst swapMaster [[ord::get_db] findMaster ICGx2_$suffix]
  }
}

# Buffer removal is left out. On the sixth pass's routed top the
# resizer crashed (signal 11) in its unbuffer move while it repaired the
# retire inputs' setup, which runs through the tree stage's hold buffers.
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose

# Each hold buffer at the top reroutes its nets in the router's maze stage
# over the whole grid, so the top takes at most 1% of its cells as hold
# buffers. At 0.3% the repair stopped at its limit with 190 placed. The
# repair stops with an error at the limit, and what it placed by then stays.
if {$level eq "hz_top"} {
  if {[catch {repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -max_buffer_percent 1 -verbose} message]} {
    puts "Hold repair stopped: $message"
  }
} else {
  repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose
}

# New and resized cells are legalized, and every other cell is locked in
# place meanwhile.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_master $name] || [dict get $old_master $name] ne [[$inst getMaster] getName]} {
    lappend changed $name
  } elseif {[$inst getPlacementStatus] ne "LOCKED"} {
    $inst setPlacementStatus LOCKED
  }
}
set removed 0
dict for {name master} $old_master {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

if {[llength $changed] == 0 && $removed == 0 && ![llength $drc_nets]} {
  copy_through "Repair changed no cell, so 6_route.odb is copied through unchanged."
}

detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_place $name]} {
    $inst setPlacementStatus [lindex [dict get $old_place $name] 3]
  }
}
check_placement -verbose

# Wires of every net whose pins changed or moved are destroyed, so that
# both routers take them up again.
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $old_pins $name] || [dict get $old_pins $name] ne [net_pins $net]} {
    dict set touched $name 1
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $old_place [$inst getName]]
        && [lrange [dict get $old_place [$inst getName]] 0 2] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      dict set touched $name 1
      break
    }
  }
}
foreach name $drc_nets {
  dict set touched $name 1
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
check_guide_layers

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# The router can stop on a pin without an access point (DRT-1231) on a net
# that the ECO did not touch, next to a moved cell. That net's wires are
# destroyed as well and the routing is run again.

# A router violation against an obstruction widens that obstruction along
# the edge that it touches for this routing only. At the slice's notch the
# router put a via on the M3 track 27 nm inside the notch's M2 obstruction,
# whose M2 enclosure stood 13 nm from it, and only moved it along that track
# when the net was rerouted. A 31 nm strip covers that enclosure and leaves
# the next track's clear.
set strip_width 0.031
set strips      {}
if {[file exists $reports/route_drc.rpt]} {
  set file [open $reports/route_drc.rpt]
  set text [read $file]
  close $file
  foreach {match x0 y0 x1 y1 layer_name} [regexp -all -inline {obstruction:[^\n]*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)} $text] {
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}] left bottom right top
      set edge {}
      if {abs($x0 - $right) < 0.001} {
        set edge [list $right $bottom [expr {$right + $strip_width}] $top]
      } elseif {abs($x1 - $left) < 0.001} {
        set edge [list [expr {$left - $strip_width}] $bottom $left $top]
      } elseif {abs($y0 - $top) < 0.001} {
        set edge [list $left $top $right [expr {$top + $strip_width}]]
      } elseif {abs($y1 - $bottom) < 0.001} {
        set edge [list $left [expr {$bottom - $strip_width}] $right $bottom]
      }
      if {[llength $edge] && $edge ni [lmap strip $strips {lindex $strip 1}]} {
        set strip [odb::dbObstruction_create $block [$box getTechLayer] \
          {*}[lmap value $edge {expr {round($value * $dbu)}}]]
        lappend strips [list $strip $edge]
      }
    }
  }
}
puts "Temporary obstruction strips: [llength $strips]"

# The detailed router takes its layers from the routing layer settings,
# which the top's global routing had widened to M8.
set_routing_layers -signal $signal_layers
# The error that the router raises carries only its message number, so
# the pin's name is read from the router's output.
set start      [clock seconds]
set attempts   1
while 1 {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1} message]
  set route_output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {![regexp {DRT-1231\] Pin (\S+) does not have} $route_output -> pin_name] || $attempts >= 5} {
    write_db $out_dir/6_eco.failed.odb
    error "ECO detailed routing failed: $message"
  }
  set separator [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$separator - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  set net  [[$inst findITerm [string range $pin_name [expr {$separator + 1}] end]] getNet]
  puts "Pin $pin_name has no access point, rerouting net [$net getName]"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set touched [$net getName] 1
  incr attempts
}
set route_minutes [expr {([clock seconds] - $start) / 60.0}]
foreach strip $strips {
  odb::dbObstruction_destroy [lindex $strip 0]
}

set violations 0
if {[file exists $reports/eco_route_drc.rpt]} {
  set file [open $reports/eco_route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

# Router violations that a reroute cannot clear are left in the database
# for sign-off's routing check to report. The slice's last one lies against
# the notch obstruction, next to a cell at the notch's edge, and stayed
# through 64 router iterations.
write_db $out_dir/6_eco.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# The database is written, so the wires can now be extracted for the
# figures after the ECO.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $out_dir/6_eco.spef
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
read_sdc $::env(SDC)
foreach corner $corners {
  read_spef -corner $corner $spef
}
lappend timing_lines {*}[timing_lines "After ECO, extracted"]

set file [open $reports/eco_timing.txt w]
puts $file [join $timing_lines "\n"]
close $file
puts [join $timing_lines "\n"]

set file [open $reports/eco_summary.txt w]
puts $file [format "%-32s %10d" "Clock gates upsized" [llength $slow_gates]]
puts $file [format "%-32s %10d" "Nets with router violations" [llength $drc_nets]]
puts $file [format "%-32s %10d" "Cells added or resized" [llength $changed]]
puts $file [format "%-32s %10d" "Cells removed" $removed]
puts $file [format "%-32s %10d" "Nets rerouted" [dict size $touched]]
puts $file [format "%-32s %10d" "Detailed routing runs" $attempts]
puts $file [format "%-32s %10d" "Router violations" $violations]
puts $file [format "%-32s %10.1f min" "Detailed routing time" $route_minutes]
close $file
puts [read [open $reports/eco_summary.txt]]
