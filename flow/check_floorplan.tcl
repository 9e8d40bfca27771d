# ============================================================================
# check_floorplan.tcl
# Placed database against floorplan, constraint and scan targets
# ============================================================================

# The database, the flow's SDC and the level come from the environment, so
# that a planted fault can point the check at a scratch copy.
foreach {name value} {LEVEL hz_slice CORNERS ss THREADS 4} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
if {![info exists ::env(ODB)]} {
  set ::env(ODB) build/$::env(LEVEL)/4_place.odb
}
if {![info exists ::env(SDC)]} {
  set ::env(SDC) sdc/$::env(LEVEL).flow.sdc
}

source flow/setup.tcl

set failures 0

proc judge {name passed text} {
  if {$passed} {
    puts [string trimright [format "PASS  %-14s %s" $name $text]]
  } else {
    puts [string trimright [format "FAIL  %-14s %s" $name $text]]
    incr ::failures
  }
}

proc some {items} {
  if {![llength $items]} {
    return ""
  }
  set shown [lrange $items 0 4]
  if {[llength $items] > 5} {
    lappend shown "and [expr {[llength $items] - 5}] more"
  }
  return [join $shown ", "]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Utilization counts cells and macros over the L. The outline is set for 54%
# of the synthesized cells, and taps, port buffers and repair add up to eight
# points by the end of placement.
set utilization_target 54.0
set utilization_band   {50.0 62.0}
set top_layer          [dict get {hz_slice M6 hz_top M7} $level]
set chains             [dict get {hz_slice 4 hz_top 8} $level]

# ----------------------------------------------------------------------------
# Database and constraints
# ----------------------------------------------------------------------------
# read_design stops on a constraint that names nothing, so a failure there
# still leaves the database for the checks that follow.
if {[catch {read_design $::env(ODB)} read_error]} {
  if {[ord::get_db_block] eq "NULL"} {
    judge read 0 $read_error
    exit 1
  }
  judge sdc_names 0 $read_error
} else {
  judge sdc_names 1 "every name in $::env(SDC) matches an object"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [ord::get_db_tech]

proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

proc box_area {xl yl xh yh} {
  return [expr {max(0, $xh - $xl) * max(0, $yh - $yl) / double($::dbu * $::dbu)}]
}

proc overlap {box xl yl xh yh} {
  return [box_area [expr {max([$box xMin], $xl)}] [expr {max([$box yMin], $yl)}] \
                   [expr {min([$box xMax], $xh)}] [expr {min([$box yMax], $yh)}]]
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
# Flags: no input delay, no output delay, several clocks, no clock,
# unconstrained endpoints, loops, generated clocks
set unconstrained {}
foreach finding [sta::check_timing_cmd 1 1 0 1 1 0 0] {
  lappend unconstrained {*}[lrange $finding 1 end]
}
judge constrained [expr {[llength $unconstrained] == 0}] \
  "[llength $unconstrained] ports, clock pins or endpoints lack a constraint [some $unconstrained]"

# ----------------------------------------------------------------------------
# Placement and macros
# ----------------------------------------------------------------------------
set illegal {}
if {[catch {check_placement} message]} {
  lappend illegal $message
}
set die   [$block getDieArea]
set grid  [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend illegal "[$inst getName] is not placed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend illegal "[$inst getName] leaves the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend illegal "[$inst getName] is off the manufacturing grid"
  }
}
foreach one $macros {
  foreach other $macros {
    if {[$one getName] < [$other getName]} {
      set box [$other getBBox]
      if {[overlap [$one getBBox] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] > 0} {
        lappend illegal "[$one getName] overlaps [$other getName]"
      }
    }
  }
}
judge placement [expr {[llength $illegal] == 0}] "[llength $macros] macros, [llength $illegal] faults [some $illegal]"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend loose "$net grid: $message"
  }
}
judge supplies [expr {[llength $loose] == 0}] "[llength $loose] supply pins or grids unconnected [some $loose]"

# ----------------------------------------------------------------------------
# Signal layers
# ----------------------------------------------------------------------------
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high {}
if {[$block getMaxRoutingLayer] > $top_level} {
  lappend high "the router's top signal layer is level [$block getMaxRoutingLayer]"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend high "[$net getName] on [$layer getName]"
        break
      }
    }
  }
}
judge layers [expr {[llength $high] == 0}] "top layer $top_layer, [llength $high] above it [some $high]"

# ----------------------------------------------------------------------------
# Scan flops and chains
# ----------------------------------------------------------------------------
set flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    lappend flops $inst
  } elseif {[string match DFF* $master]} {
    lappend plain [$inst getName]
  }
}
judge scan_flops [expr {[llength $plain] == 0}] "[llength $flops] scan flops, [llength $plain] plain [some $plain]"

# Until the chains are stitched, each scan input is held at its own flop's
# output. A chain runs from scan_in[k] to scan_out[k] through buffers,
# inverters and lockup latches.
proc onward {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      }
    } elseif {[regexp {^(BUF|INV|HB|DLL|DHL)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[onward [$out getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}

# The net that drives a net through buffers and inverters
proc source_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return $net
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        return [source_net [$input getNet]]
      }
    }
  }
  return $net
}

set stitched 0
foreach inst $flops {
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL" || [source_net $net] ne [[$inst findITerm QN] getNet]} {
    set stitched 1
  }
}
if {!$stitched} {
  judge scan_chains 1 "not stitched yet, every scan input held at its own flop"
} else {
  set faults {}
  set lengths {}
  array set seen {}
  for {set k 0} {$k < $chains} {incr k} {
    set bterm [$block findBTerm "scan_in\[$k\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend faults "scan_in\[$k\] drives nothing"
      continue
    }
    set next   [onward [$bterm getNet]]
    set length 0
    set last   ""
    while {[llength $next] == 1 && [lindex $next 0 0] eq "flop"} {
      set inst [lindex $next 0 1]
      set last [$inst getName]
      if {[info exists seen([$inst getName])]} {
        lappend faults "chain $k passes [$inst getName] twice"
        break
      }
      set seen([$inst getName]) $k
      incr length
      set next [onward [[$inst findITerm QN] getNet]]
    }
    if {$next ne [list [list port "scan_out\[$k\]"]]} {
      set where [expr {[llength $next] ? [lindex $next 0] : "an open end"}]
      lappend faults "chain $k ends after $length flops at $where"
    }
    # A chain that ends on a synchronizer's first stage fails the crossings
    if {[string match *sync.first_reg $last]} {
      lappend faults "chain $k ends on $last"
    }
    lappend lengths $length
  }
  set missing [expr {[llength $flops] - [array size seen]}]
  if {$missing} {
    lappend faults "$missing scan flops are on no chain"
  }
  judge scan_chains [expr {[llength $faults] == 0}] "lengths [join $lengths /], [llength $faults] faults [some $faults]"
}

# ----------------------------------------------------------------------------
# Slice outline, notch, macros and pins
# ----------------------------------------------------------------------------
if {$level eq "hz_slice"} {
  set core  [$block getCoreArea]
  set mid_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set mid_y [expr {([$die yMin] + [$die yMax]) / 2}]

  # The notch is the north-west quadrant of the bounding box, away from the
  # spine on the east edge. The outer arm is the quadrant under it.
  set notch [list [$die xMin] $mid_y $mid_x [$die yMax]]
  set arm   [list [$core xMin] [$core yMin] $mid_x $mid_y]

  # Utilization
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set cell_area [expr {$cell_area + [box_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}]
  }
  set l_area [expr {[box_area [$core xMin] [$core yMin] [$core xMax] [$core yMax]] - [overlap $core {*}$notch]}]
  set utilization [expr {100.0 * $cell_area / $l_area}]
  lassign $utilization_band low high
  judge utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% of the L's %.0f um2 (target %.0f%%, band %.0f to %.0f%%)" \
      $utilization $l_area $utilization_target $low $high]

  # Notch: a hard blockage and an obstruction on every signal layer, and
  # neither cells nor signal wires inside. The obstructions may stand up to
  # 0.1 um off the notch's edges, which keeps the vias of the rails there.
  set inside {}
  set covered 0
  set edge_gap [expr {round(0.1 * $dbu)}]
  lassign $notch notch_xl notch_yl notch_xh notch_yh
  set held [list [expr {$notch_xl + $edge_gap}] [expr {$notch_yl + $edge_gap}] \
                 [expr {$notch_xh - $edge_gap}] [expr {$notch_yh - $edge_gap}]]
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [overlap [$blockage getBBox] {*}$held] >= [box_area {*}$held]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend inside "no placement blockage covers it"
  }
  for {set level_number 1} {$level_number <= $top_level} {incr level_number} {
    set layer_covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getRoutingLevel] == $level_number && [overlap $box {*}$held] >= [box_area {*}$held]} {
        set layer_covered 1
      }
    }
    if {!$layer_covered} {
      lappend inside "no obstruction on routing level $level_number"
    }
  }
  foreach inst [$block getInsts] {
    if {[overlap [$inst getBBox] {*}$notch] > 0} {
      lappend inside [$inst getName]
    }
  }
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    $paths begin [$net getWire]
    set found 0
    while {!$found && [$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        if {[overlap [$shape cget -shape] {*}$notch] > 0} {
          lappend inside "wire of [$net getName]"
          set found 1
          break
        }
      }
    }
  }
  judge notch [expr {[llength $inside] == 0}] \
    "[um [lindex $notch 2]] x [um [expr {[lindex $notch 3] - [lindex $notch 1]}]] um, [llength $inside] faults [some $inside]"

  # Macros stand in the outer arm with their pins toward the spine arm
  set astray {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [lindex $arm 0] || [$box yMin] < [lindex $arm 1] || [$box xMax] > [lindex $arm 2] || [$box yMax] > [lindex $arm 3]} {
      lappend astray "[$inst getName] outside the outer arm"
    }
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [[$iterm getBBox] xMin] < $center} {
        lappend astray "[$inst getName] in [$inst getOrient] faces west"
        break
      }
    }
  }
  judge macros [expr {[llength $astray] == 0 && [llength $macros] == 4}] \
    "[llength $macros] macros in the outer arm facing east, [llength $astray] faults [some $astray]"

  # Every signal pin on the spine edge
  set off {}
  set pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr pins
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box xMax] != [$die xMax]} {
          lappend off [$bterm getName]
        }
      }
    }
  }
  judge pins [expr {[llength $off] == 0 && $pins > 0}] "$pins signal pins, [llength $off] off the east edge [some $off]"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
  puts "CHECK FAIL $level: $failures checks failed on $::env(ODB)"
  exit 1
}
puts "CHECK PASS $level: $::env(ODB)"
exit 0
