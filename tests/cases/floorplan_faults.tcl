# ============================================================================
# floorplan_faults.tcl
# Plants one floorplan or scan fault in a placed slice
# ============================================================================

# Deliberate test faults: each one breaks exactly the target that a check of
# flow/check_floorplan.tcl holds the placed slice to.
read_db $::env(ODB_IN)

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set mid_x  [expr {([$die xMin] + [$die xMax]) / 2}]
set mid_y  [expr {([$die yMin] + [$die yMax]) / 2}]

set macros {}
set cells  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[[$inst getMaster] getType] eq "CORE"} {
    lappend cells $inst
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]

switch $::env(FAULT) {
  overlapping_macro {
    set first [lindex $macros 0]
    set moved [lindex $macros 1]
    $moved setPlacementStatus PLACED
    $moved setLocation {*}[$first getLocation]
  }
  spine_macro {
    set moved [lindex $macros 3]
    $moved setPlacementStatus PLACED
    $moved setLocation [expr {$mid_x + 10 * $dbu}] [lindex [$moved getLocation] 1]
  }
  west_facing_macro {
    set turned [lindex $macros 0]
    $turned setPlacementStatus PLACED
    $turned setOrient R0
  }
  notch_cell {
    set moved [lindex $cells 0]
    $moved setLocation [expr {$mid_x / 2}] [expr {$mid_y + $mid_y / 2}]
  }
  notch_wire {
    foreach inst $cells {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        break
      }
    }
    set net     [$output getNet]
    set wire    [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [$tech findLayer M2] ROUTED
    $encoder addPoint [expr {$mid_x / 4}] [expr {$mid_y + $mid_y / 2}]
    $encoder addPoint [expr {$mid_x / 2}] [expr {$mid_y + $mid_y / 2}]
    $encoder end
  }
  west_pin {
    set bpin [lindex [[$block findBTerm in_valid] getBPins] 0]
    set box  [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set low  [$box yMin]
    set high [$box yMax]
    $bpin setPlacementStatus PLACED
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer [$die xMin] $low [expr {[$die xMin] + 240}] $high
  }
  high_layer {
    set_routing_layers -signal M2-M7
  }
  loose_supply {
    [[lindex $cells 0] findITerm VDD] disconnect
  }
  plain_flop {
    set master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
    odb::dbInst_create $block $master fault_plain_flop
  }
  broken_chain {
    set flop {}
    foreach inst $cells {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        set flop $inst
        break
      }
    }
    set si [$flop findITerm SI]
    $si disconnect
    $si connect [[$block findBTerm "scan_in\[0\]"] getNet]
  }
  sparse {
    set index 0
    foreach inst $cells {
      if {[incr index] % 2} {
        odb::dbInst_destroy $inst
      }
    }
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}

write_db $::env(ODB_OUT)
