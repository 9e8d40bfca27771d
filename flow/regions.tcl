# ============================================================================
# regions.tcl
# Fenced region membership and areas of cells
# ============================================================================

# A cell that a stage adds belongs to no group. One that stands in a fenced
# region joins it, or legalization would move it out of the fence.
proc join_regions {} {
  set block [ord::get_db_block]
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
}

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
