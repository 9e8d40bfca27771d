# ============================================================================
# clock_areas.tcl
# Areas of the top and clock nets across them
# ============================================================================

# The area that a location lies in, for the top's clock branches: a fenced
# region by name, or the open space north or south of the control channel
proc region_area {x y} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return [$region getName]
      }
    }
  }
  set low    {}
  set high   {}
  foreach box [[$block findRegion control] getBoundaries] {
    lappend low  [$box yMin]
    lappend high [$box yMax]
  }
  set middle [expr {([tcl::mathfunc::min {*}$low] + [tcl::mathfunc::max {*}$high]) / 2}]
  return [expr {$y < $middle ? "open_south" : "open_north"}]
}

proc instance_area {inst} {
  set box    [$inst getBBox]
  return [region_area [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets of the clock tree below a clock port, through buffers, inverters and
# clock gates
proc clock_nets {port} {
  set block [ord::get_db_block]
  set nets   [list [[$block findBTerm $port] getNet]]
  set found  {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [info exists seen($net)]} {
      continue
    }
    set seen($net) 1
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || ![regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# Clock nets that load registers or clock gates and whose cells stand in
# more than one area, each with its areas. Nets that feed a slice's clock
# pin are left out, since those pins are fed from the clock port by design.
proc clock_nets_across_areas {ports} {
  set spanning {}
  foreach port $ports {
    foreach net [clock_nets $port] {
      set areas  {}
      set sinks  0
      set slice  0
      foreach iterm [$net getITerms] {
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          set slice 1
          continue
        }
        if {[$iterm getIoType] eq "INPUT" && ![regexp {^(BUF|INV|HB)} [$master getName]]} {
          incr sinks
        }
        lappend areas [instance_area $inst]
      }
      set areas  [lsort -unique $areas]
      if {$sinks && !$slice && [llength $areas] > 1} {
        lappend spanning [list [$net getName] $areas]
      }
    }
  }
  return $spanning
}

# A leaf buffer or inverter that the tree builder puts just outside a fence
# belongs to no group, and legalization keeps it outside, so that its net
# crosses the fence's edge. Before each legalization, a clock buffer or
# inverter outside every fence whose loads all stand in one fenced region
# joins that region.
proc join_load_regions {} {
  set block  [ord::get_db_block]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set net    [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set groups {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set group [[$iterm getInst] getGroup]
      lappend groups [expr {$group eq "NULL" ? "none" : [$group getName]}]
    }
    set groups [lsort -unique $groups]
    if {[llength $groups] == 1 && $groups ne "none"} {
      [$block findGroup $groups] addInst $inst
      incr joined
    }
  }
  return $joined
}
