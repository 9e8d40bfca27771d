# ============================================================================
# scan_stitch_top.tcl
# Top scan segments stitched through the slice chains
# ============================================================================

source flow/setup.tcl
source flow/scan_chains.tcl
source flow/regions.tcl

read_design $out_dir/4_place.odb

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set reports    $out_dir/reports
set chains     8
set slice_chains 4

set_dont_use [lsearch -all -inline -not $dont_use SDF*]

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
# Top chain K runs through the top's own segment K and then through the four
# chains of slice K in order, from the slice's scan_in[0] to its scan_out[3].
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hz_slice"} {
    regexp {(\d+)$} [$inst getName] -> number
    set slice($number) $inst
  }
}
if {[array size slice] != $chains} {
  error "found [array size slice] slices, expected $chains"
}

proc term_centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# ----------------------------------------------------------------------------
# Scan flops by gating domain
# ----------------------------------------------------------------------------
# As in the slice, a gating domain is the clock net on the flops' CLK pins
# before the tree, and each segment walks one domain at a time.
set domains    [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend domains [[[$inst findITerm CLK] getNet] getName] [list $inst $x $y]
}
# Gating domains on hclk, from the port net and the clock gates on it
set fabric_nets [list [[[$block findBTerm hclk] getNet] getName]]
foreach iterm [[[$block findBTerm hclk] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend fabric_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

set flop_count 0
set centres    {}
dict for {domain flops} $domains {
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    incr sum_x [lindex $flop 1]
    incr sum_y [lindex $flop 2]
  }
  set size [llength $flops]
  incr flop_count $size
  lappend centres [list $domain [expr {$sum_x / $size}] [expr {$sum_y / $size}] $size]
}
puts "Top scan flops: $flop_count in [dict size $domains] gating domains"

# ----------------------------------------------------------------------------
# Segments
# ----------------------------------------------------------------------------
# The domains are cut by their centres into four bands of equal flop count
# from north to south, one for each row of slices, and each band into a
# west and an east half for the slice on that side. Slice N stands in row
# N / 2, even numbers in the west column.
proc nearest_first {flops x y} {
  set ordered {}
  while {[llength $flops]} {
    set best 0
    set best_distance -1
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop  [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend ordered $flop
    lassign $flop inst x y
  }
  return $ordered
}

# Domains cut into parts of equal flop count along one axis
proc cut_by_count {centres axis parts} {
  set total 0
  foreach centre $centres {
    incr total [lindex $centre 3]
  }
  set share  [expr {$total / double($parts)}]
  set cut    [dict create]
  for {set part 0} {$part < $parts} {incr part} {
    dict set cut $part {}
  }
  set counted 0
  foreach centre [lsort -integer -index $axis $centres] {
    set size [lindex $centre 3]
    dict lappend cut [expr {min($parts - 1, int(($counted + $size / 2.0) / $share))}] $centre
    incr counted $size
  }
  return $cut
}

set rows       [cut_by_count $centres 2 4]
set segments   [dict create]
dict for {band members} $rows {
  set row   [expr {3 - $band}]
  set sides [cut_by_count $members 1 2]
  dict set segments [expr {2 * $row}]     [dict get $sides 0]
  dict set segments [expr {2 * $row + 1}] [dict get $sides 1]
}

# Each segment starts at the clk domain nearest its scan input on the west
# edge, since the scan inputs are timed against clk, and ends near the
# slice's scan_in[0] pin.
set order      {}
for {set k 0} {$k < $chains} {incr k} {
  set in_term  [$block findBTerm "scan_in\[$k\]"]
  set in_box   [$in_term getBBox]
  set x        [$in_box xMin]
  set y        [$in_box yMin]
  set remaining [dict get $segments $k]
  set sequence {}
  while {[llength $remaining]} {
    set best 0
    set best_distance -1
    set index 0
    foreach centre $remaining {
      set distance [expr {abs([lindex $centre 1] - $x) + abs([lindex $centre 2] - $y)}]
      if {![llength $sequence] && [lindex $centre 0] in $fabric_nets} {
        set distance [expr {$distance + 1e9}]
      }
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set centre    [lindex $remaining $best]
    set remaining [lreplace $remaining $best $best]
    set walked    [nearest_first [dict get $domains [lindex $centre 0]] $x $y]
    lassign [lindex $walked end] inst x y
    foreach flop $walked {
      lappend sequence [list [lindex $flop 0] [lindex $centre 0]]
    }
  }
  lappend order $sequence
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# A lockup latch on the launching domain's clock stands at every change of
# domain. The segment's last flop feeds the slice directly: the slice's
# registers are clocked before the top's, so that hop has hold margin, and
# a latch there left it half a cycle and missed by 247 ps.
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_$vt_tag]
set latches    0

proc lockup_latch {net launch} {
  global block latch_master latches
  set latch  [odb::dbInst_create $block $latch_master "scan_lockup_$latches"]
  $latch setLocation [[$launch getBBox] xMin] [[$launch getBBox] yMin]
  $latch setPlacementStatus PLACED
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
  set out    [odb::dbNet_create $block "scan_lockup_out_$latches"]
  [$latch findITerm Q] connect $out
  incr latches
  return $out
}

# The buffer that placement put on an input port, or a new one
proc input_net {name} {
  global block buffer
  set bterm  [$block findBTerm $name]
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set inst   [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] "${name}_buffer"]
  set box    [$bterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect [$bterm getNet]
  set net    [odb::dbNet_create $block "${name}_buffered"]
  [$inst findITerm Y] connect $net
  return $net
}

# Moves a pin from its present net to the given one, and removes the tie
# cell or net left with no load.
proc reconnect {iterm net} {
  set old    [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  if {$old eq "NULL"} {
    return
  }
  set loads  0
  set tie    ""
  foreach other [$old getITerms] {
    if {[$other isInputSignal]} {
      incr loads
    } elseif {[string match TIE* [[[$other getInst] getMaster] getName]]} {
      set tie [$other getInst]
    }
  }
  if {$loads == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
    if {$tie ne ""} {
      odb::dbInst_destroy $tie
    }
  }
}

for {set k 0} {$k < $chains} {incr k} {
  set net      [input_net "scan_in\[$k\]"]
  set previous ""
  foreach link [lindex $order $k] {
    lassign $link inst domain
    if {$previous ne "" && $domain ne [lindex $previous 1]} {
      set net [lockup_latch $net [lindex $previous 0]]
    }
    reconnect [$inst findITerm SI] $net
    set net      [[$inst findITerm QN] getNet]
    set previous $link
  }

  # Through the slice's four chains
  for {set j 0} {$j < $slice_chains} {incr j} {
    reconnect [$slice($k) findITerm "scan_in\[$j\]"] $net
    set out_term [$slice($k) findITerm "scan_out\[$j\]"]
    set net      [$out_term getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "slice_scan_$k\_$j"]
      $out_term connect $net
    }
  }

  # scan_out[k] was tied low, so placement gave it no buffer. The tie goes
  # and a buffer at the pin drives the port.
  set out_term [$block findBTerm "scan_out\[$k\]"]
  set out_net  [$out_term getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] "scan_out_buffer\[$k\]"]
  set box      [$out_term getBBox]
  $port_buffer setLocation [$box xMin] [$box yMin]
  $port_buffer setPlacementStatus PLACED
  [$port_buffer findITerm A] connect $net
  [$port_buffer findITerm Y] connect $out_net
}
puts "Lockup latches: $latches"

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
global_connect
estimate_parasitics -placement
repair_design
join_regions
pad_north_region
detailed_placement -max_displacement {120 120}
check_placement -verbose
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set faults [report_scan_chains $chains $reports/scan_chains.txt $reports/scan_order.txt]
if {$faults} {
  error "Scan chains have $faults faults, see $reports/scan_chains.txt"
}

set file [open $reports/scan_timing.txt w]
puts $file [format "%-32s %10.1f ps" "Worst setup slack, SS" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $file [format "%-32s %10.1f ps" "Total negative slack, SS" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
close $file
puts [read [open $reports/scan_timing.txt]]

write_db $out_dir/4_scan.odb
