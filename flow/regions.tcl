# ============================================================================
# regions.tcl
# Fenced region membership of added cells
# ============================================================================

# A cell that a stage adds belongs to no group. One that stands in a fenced
# region joins it, or legalization would move it out of the fence.
# Repair places a port's buffers on the pin, outside the core rows, so a
# cell's centre is first brought into the core. Tested where it stood, a
# retire input's hold buffer at the south pins joined no group, and the
# legalizer moved it 60 to 140 um out of the south band.
proc join_regions {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box    [$inst getBBox]
    set x      [expr {([$box xMin] + [$box xMax]) / 2}]
    set y      [expr {([$box yMin] + [$box yMax]) / 2}]
    set x      [expr {min(max($x, [$core xMin]), [$core xMax])}]
    set y      [expr {min(max($y, [$core yMin]), [$core yMax])}]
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

# The north region's cells keep one site free on either side in every
# legalization, for pin access where the raster crossbar turns into the
# spine. The padding lives in the detailed placer, not in the database, so
# each stage sets it again before it legalizes. The placer's Tcl command
# looks every cell up by name, so the cells are passed to it directly.
proc pad_north_region {} {
  set block  [ord::get_db_block]
  set region [$block findRegion north]
  if {$region eq "NULL"} {
    return
  }
  foreach inst [[$region getGroups] getInsts] {
    dpl::set_padding_inst $inst 1 1
  }
}
