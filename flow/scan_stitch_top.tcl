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

proc port_centre {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# ----------------------------------------------------------------------------
# Scan flops by gating domain
# ----------------------------------------------------------------------------
# As in the slice, a gating domain is the clock net on the flops' CLK pins
# before the tree. Gating domains on hclk are found from the port net and
# the clock gates on it.
set fabric_nets [list [[[$block findBTerm hclk] getNet] getName]]
foreach iterm [[[$block findBTerm hclk] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend fabric_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

set domains    [dict create]
set fabric     {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set domain [[[$inst findITerm CLK] getNet] getName]
  if {$domain in $fabric_nets} {
    lappend fabric [list $inst $x $y $domain]
  } else {
    dict lappend domains $domain [list $inst $x $y $domain]
  }
}
set clk_count  0
dict for {domain flops} $domains {
  incr clk_count [llength $flops]
}
set flop_count [expr {$clk_count + [llength $fabric]}]
puts "Top scan flops: $flop_count, [llength $fabric] of them on hclk"

# ----------------------------------------------------------------------------
# Serpentine over the clk flops
# ----------------------------------------------------------------------------
# The clk flops are ordered in bands 60 um high, west to east in one band
# and back in the next, one gating domain after another by their centres.
# The ungated domain spreads over the whole top, so a domain of more flops
# than the limit below is first cut into 60 um squares. Every segment then
# takes an equal stretch of this order, which may split a domain between
# two segments.
set band       [expr {60 * $dbu}]
set piece_limit 512

set units      {}
dict for {domain flops} $domains {
  if {[llength $flops] <= $piece_limit} {
    set pieces [dict create $domain $flops]
  } else {
    set pieces [dict create]
    foreach flop $flops {
      dict lappend pieces "$domain [expr {[lindex $flop 1] / $band}] [expr {[lindex $flop 2] / $band}]" $flop
    }
  }
  dict for {piece members} $pieces {
    set sum_x 0
    set sum_y 0
    foreach flop $members {
      incr sum_x [lindex $flop 1]
      incr sum_y [lindex $flop 2]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend units [list $row $along $piece $members]
  }
}
set units      [lsort -integer -index 1 $units]
set units      [lsort -integer -index 0 $units]

# Each flop of the serpentine keeps its unit's number, and within a unit the
# flops run the band's way, so that a cut leaves each side one area.
set serpentine {}
set number     0
foreach unit $units {
  lassign $unit row along piece members
  set sign [expr {$row % 2 ? -1 : 1}]
  set keyed {}
  foreach flop $members {
    lappend keyed [list [expr {$sign * [lindex $flop 1]}] $flop]
  }
  foreach item [lsort -integer -index 0 $keyed] {
    lappend serpentine [concat [lindex $item 1] $number]
  }
  incr number
}

# Stretches of the serpentine of the given sizes, in order
proc cut_serpentine {serpentine sizes} {
  set parts {}
  set first 0
  foreach size $sizes {
    lappend parts [lrange $serpentine $first [expr {$first + $size - 1}]]
    incr first $size
  }
  return $parts
}

# Mean place of a list of flops
proc centroid {flops} {
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    incr sum_x [lindex $flop 1]
    incr sum_y [lindex $flop 2]
  }
  return [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
}

# ----------------------------------------------------------------------------
# Segments
# ----------------------------------------------------------------------------
# Top chain K runs from scan_in[K] through the top's own segment K and then
# through the four chains of slice K, from the slice's scan_in[0] to its
# scan_out[3] and on to scan_out[K]. Six scan inputs stand at the south end
# of the west edge beside the south band's flops, and four scan outputs in
# the control channel beside the slices, so this order keeps the hops short.
# With the slices first, the hops from the pins to slices 2 to 5 and back
# missed the flow's setup by up to 247 ps.
#
# Every chain holds the same number of flops. The hclk flops stand in the
# chain whose scan input is nearest to them, after the first gating domain
# of its segment, so that they take the chain from clk flops and hand it to
# clk flops. An hclk flop before a slice or a scan output is a crossing to
# clk for sign-off in func and mbist, since neither has a scan mux that
# scan_en closes. One behind a scan input missed the flow's setup by
# 156.8 ps after the tree, since the port's input delay counts the clk
# tree's latency and the bound from clk to hclk does not. That chain's own
# segment is shorter by as many clk flops.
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

set fabric_centre [centroid $fabric]
set fabric_chain 0
for {set k 1} {$k < $chains} {incr k} {
  if {[distance [port_centre "scan_in\[$k\]"] $fabric_centre] < [distance [port_centre "scan_in\[$fabric_chain\]"] $fabric_centre]} {
    set fabric_chain $k
  }
}

for {set k 0} {$k < $chains} {incr k} {
  set entry($k) [port_centre "scan_in\[$k\]"]
  set exit($k)  [term_centre [$slice($k) findITerm "scan_in\[0\]"]]
}

# Segments are given to chains so that the sum of the distances from each
# chain's entry point to its segment's centre and on to its slice is least,
# tried over every assignment.
set sizes      {}
for {set k 0} {$k < $chains} {incr k} {
  lappend sizes [expr {($clk_count * ($k + 1)) / $chains - ($clk_count * $k) / $chains}]
}
set parts      [cut_serpentine $serpentine $sizes]
set costs      [dict create]
for {set part 0} {$part < $chains} {incr part} {
  set centre [centroid [lindex $parts $part]]
  for {set k 0} {$k < $chains} {incr k} {
    dict set costs $part,$k [expr {[distance $entry($k) $centre] + [distance $centre $exit($k)]}]
  }
}

proc search_assignment {chain assigned total} {
  global costs chains best_total best_assignment
  if {$best_total >= 0 && $total >= $best_total} {
    return
  }
  if {$chain == $chains} {
    set best_total $total
    set best_assignment $assigned
    return
  }
  for {set part 0} {$part < $chains} {incr part} {
    if {$part ni $assigned} {
      search_assignment [expr {$chain + 1}] [concat $assigned $part] [expr {$total + [dict get $costs $part,$chain]}]
    }
  }
}
set best_total -1
set best_assignment {}
search_assignment 0 {} 0

# The same cut again, with the hclk chain's segment shorter
set sizes      {}
for {set part 0} {$part < $chains} {incr part} {
  set k [lsearch $best_assignment $part]
  set size [expr {($flop_count * ($k + 1)) / $chains - ($flop_count * $k) / $chains}]
  if {$k == $fabric_chain} {
    set size [expr {$size - [llength $fabric]}]
  }
  lappend sizes $size
}
set parts      [cut_serpentine $serpentine $sizes]

# A synchronizer's first stage may feed only the scan input of a flop of its
# own domain, which scan_en closes outside shift. Where it would end a run of
# its domain, before a lockup latch, a slice or a port, it trades places
# with the flop before it.
proc keep_synchronizers_inside {sequence} {
  for {set index 0} {$index < [llength $sequence]} {incr index} {
    set flop [lindex $sequence $index]
    if {![string match *sync.first_reg [[lindex $flop 0] getName]]} {
      continue
    }
    set next [lindex $sequence [expr {$index + 1}]]
    if {$next ne "" && [lindex $next 3] eq [lindex $flop 3]} {
      continue
    }
    set before [lindex $sequence [expr {$index - 1}]]
    if {$index == 0 || [lindex $before 3] ne [lindex $flop 3]
        || [string match *sync.first_reg [[lindex $before 0] getName]]} {
      error "[[lindex $flop 0] getName] ends a run of its domain with no flop to trade places with"
    }
    set sequence [lreplace $sequence [expr {$index - 1}] $index $flop $before]
  }
  return $sequence
}

# A segment runs its units in serpentine order, forwards or backwards,
# whichever leaves the shorter way from the entry point and to the slice.
# Within a unit each next flop is the nearest one left.
for {set k 0} {$k < $chains} {incr k} {
  set flops    [lindex $parts [lindex $best_assignment $k]]
  set groups   {}
  set current  -1
  foreach flop $flops {
    if {[lindex $flop 4] != $current} {
      lappend groups {}
      set current [lindex $flop 4]
    }
    lset groups end [concat [lindex $groups end] [list $flop]]
  }
  set forward  [expr {[distance $entry($k) [centroid [lindex $groups 0]]] + [distance [centroid [lindex $groups end]] $exit($k)]}]
  set backward [expr {[distance $entry($k) [centroid [lindex $groups end]]] + [distance [centroid [lindex $groups 0]] $exit($k)]}]
  if {$backward < $forward} {
    set groups [lreverse $groups]
  }
  lassign $entry($k) x y
  set sequence {}
  foreach group $groups {
    set walked [nearest_first $group $x $y]
    lassign [lindex $walked end] inst x y
    if {$k == $fabric_chain && ![llength $sequence]} {
      set head [nearest_first $fabric $x $y]
      lassign [lindex $head end] inst x y
      set walked [concat $walked $head]
    }
    set sequence [concat $sequence $walked]
  }
  set segment($k) [keep_synchronizers_inside $sequence]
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
  foreach flop $segment($k) {
    set inst   [lindex $flop 0]
    if {$previous ne "" && [lindex $flop 3] ne [lindex $previous 3]} {
      set net [lockup_latch $net [lindex $previous 0]]
    }
    reconnect [$inst findITerm SI] $net
    set net      [[$inst findITerm QN] getNet]
    set previous $flop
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
puts "Segments of [join $sizes /] clk flops in serpentine order, [llength $fabric] hclk flops in chain $fabric_chain"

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
