# ============================================================================
# scan_stitch.tcl
# Slice scan chains stitched by placement
# ============================================================================

source flow/setup.tcl
source flow/scan_chains.tcl

read_design $out_dir/4_place.odb

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set reports    $out_dir/reports
set chains     4

set_dont_use [lsearch -all -inline -not $dont_use SDF*]

# ----------------------------------------------------------------------------
# Scan flops by gating domain
# ----------------------------------------------------------------------------
# A gating domain is the clock net on the flops' CLK pins before the tree,
# either clk itself or the output of one clock gate. Hops within a domain
# share the tree down to its gate and meet hold unaided. Ordered by
# placement alone, three quarters of the hops crossed domains and hold
# repair took 3,801 buffers, so each chain walks one domain at a time.
set domains    [dict create]
set synchronizers 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend domains [[[$inst findITerm CLK] getNet] getName] [list $inst $x $y]
  if {[string match *sync.first_reg [$inst getName]]} {
    incr synchronizers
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
puts "Scan flops: $flop_count in [dict size $domains] gating domains, synchronizer first stages: $synchronizers"

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# The domains are cut by their centres into four bands of equal flop count
# from south to north. Each band is walked west through its lower half and
# back east through its upper half, so that the chain cut from it starts
# and ends at the spine edge with the scan pins. Within a domain each next
# flop is the nearest one left.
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

set quarter    [expr {$flop_count / double($chains)}]
set bands      {}
set counted    0
foreach centre [lsort -integer -index 2 $centres] {
  set size [lindex $centre 3]
  dict lappend bands [expr {min($chains - 1, int(($counted + $size / 2.0) / $quarter))}] $centre
  incr counted $size
}

set core       [$block getCoreArea]
set x          [$core xMax]
set y          [$core yMin]
set sequence   {}
dict for {band members} $bands {
  set band_count 0
  foreach centre $members {
    incr band_count [lindex $centre 3]
  }
  set lower {}
  set upper {}
  set counted 0
  foreach centre $members {
    set size [lindex $centre 3]
    if {$counted + $size / 2.0 < $band_count / 2.0} {
      lappend lower $centre
    } else {
      lappend upper $centre
    }
    incr counted $size
  }
  foreach centre [concat [lsort -integer -decreasing -index 1 $lower] [lsort -integer -index 1 $upper]] {
    set walked [nearest_first [dict get $domains [lindex $centre 0]] $x $y]
    lassign [lindex $walked end] inst x y
    foreach flop $walked {
      lappend sequence [list [lindex $flop 0] [lindex $centre 0]]
    }
  }
}

set order      {}
for {set k 0} {$k < $chains} {incr k} {
  set first    [expr {int(round($k * $quarter))}]
  set last     [expr {int(round(($k + 1) * $quarter)) - 1}]
  lappend order [lrange $sequence $first $last]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# Where a chain passes from one gating domain to the next, a lockup latch
# on the launching domain's clock holds the shifted bit until the falling
# edge, which gives the hop half a cycle of hold margin. Each scan input
# gets a buffer at its pin, like every other input. The scan outputs
# already have a port buffer, driven by a tie cell until now.
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_$vt_tag]
set latches    0
for {set k 0} {$k < $chains} {incr k} {
  set chain    [lindex $order $k]
  set last     [[lindex $chain end 0] getName]
  if {[string match *sync.first_reg $last]} {
    error "chain $k would end on the synchronizer stage $last"
  }

  set in_term  [$block findBTerm "scan_in\[$k\]"]
  set in_box   [$in_term getBBox]
  set buffer_inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] "scan_in_buffer\[$k\]"]
  $buffer_inst setLocation [expr {[$core xMax] - [[$buffer_inst getMaster] getWidth]}] [$in_box yMin]
  $buffer_inst setPlacementStatus PLACED
  [$buffer_inst findITerm A] connect [$in_term getNet]
  set net      [odb::dbNet_create $block "scan_in_buffered\[$k\]"]
  [$buffer_inst findITerm Y] connect $net

  set previous ""
  foreach link $chain {
    lassign $link inst domain
    if {$previous ne "" && $domain ne [lindex $previous 1]} {
      set launch [lindex $previous 0]
      set latch  [odb::dbInst_create $block $latch_master "scan_lockup_$latches"]
      $latch setLocation [[$launch getBBox] xMin] [[$launch getBBox] yMin]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      set net  [odb::dbNet_create $block "scan_lockup_out_$latches"]
      [$latch findITerm Q] connect $net
      incr latches
    }
    set si     [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net    [[$inst findITerm QN] getNet]
    set previous $link
  }

  set out_net  [[$block findBTerm "scan_out\[$k\]"] getNet]
  set driver   ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "scan_out\[$k\] has no port buffer"
  }
  set tie_net  [[$driver findITerm A] getNet]
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $net

  # The tie cell goes once nothing else reads it
  set loads    0
  set tie      ""
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } else {
      set tie [$iterm getInst]
    }
  }
  if {$loads == 0} {
    odb::dbNet_destroy $tie_net
    if {$tie ne "" && [string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
}
puts "Lockup latches: $latches"

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
global_connect
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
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
