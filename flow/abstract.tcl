# ============================================================================
# abstract.tcl
# Abstract and timing view of a level for one corner
# ============================================================================

source flow/setup.tcl

# Views of the final database are the hand-off views and go with its other
# hand-off files. Earlier slice views let the top start before the slice is
# routed.
set corner     [lindex $corners 0]
set source     $::env(ABSTRACT_SOURCE)
set views      [expr {$source eq "6_final.odb" ? "$out_dir/final" : "$out_dir/abstract"}]
file mkdir $views

# write_timing_model counts a port's driving cell into every arc, so the
# views come from a copy of the SDC without set_driving_cell.
set file [open $::env(SDC)]
set text [read $file]
close $file
regsub -all {\\\n} $text " " text
regsub -all -line {^\s*set_driving_cell\M.*$} $text "" text
set file [open $views/$level.views.sdc w]
puts -nonewline $file $text
close $file
set ::env(SDC) $views/$level.views.sdc

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
# The final database is timed on its extracted wires of this corner, with
# the tree propagated. A checkpoint before the tree is timed on placement
# estimates with an ideal clock.
if {![string match 4_* $source]} {
  set ::clock_tree_built 1
}
read_design $out_dir/$source

if {$source eq "6_final.odb"} {
  set spef $out_dir/final/${level}_$corner.spef
  read_spef $spef
  read_sdc $::env(SDC)
  read_spef $spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Difference of two rectangles, as up to four rectangles
proc rect_minus {rect cut} {
  lassign $rect x0 y0 x1 y1
  lassign $cut cx0 cy0 cx1 cy1
  if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
    return [list $rect]
  }
  set low  [expr {max($y0, $cy0)}]
  set high [expr {min($y1, $cy1)}]
  set pieces {}
  if {$cy0 > $y0} {
    lappend pieces [list $x0 $y0 $x1 $cy0]
  }
  if {$cy1 < $y1} {
    lappend pieces [list $x0 $cy1 $x1 $y1]
  }
  if {$cx0 > $x0} {
    lappend pieces [list $x0 $low $cx0 $high]
  }
  if {$cx1 < $x1} {
    lappend pieces [list $cx1 $low $x1 $high]
  }
  return $pieces
}

# The outline is the same at every corner, so the slow session writes it.
if {$corner eq "ss"} {
  # Notches by layer, in um: the floorplan's routing obstructions, and for
  # the layers that only cells draw, its placement blockage. The top has no
  # rows in its notches and no blockage, so its notches on M1 stand in.
  set block      [ord::get_db_block]
  set dbu        [$block getDbUnitsPerMicron]
  set notches    {}
  set cell_notches {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getInstance] eq "NULL"} {
      set box [$blockage getBBox]
      lappend cell_notches [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict lappend notches [[$box getTechLayer] getName] \
      [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  }
  if {![llength $cell_notches] && [dict exists $notches M1]} {
    set cell_notches [dict get $notches M1]
  }

  # The chip feeds the top through its bumps alone, so its supply pins are
  # the bumps' footprints on the M9 straps, 16 um along the strap and
  # centred on the feed points that the grid stage wrote for sign-off.
  if {$level eq "hz_top"} {
    set bump_length 16.0
    set m9         [[ord::get_db_tech] findLayer M9]
    set file [open $out_dir/reports/power_sources.toml]
    set sources [read $file]
    close $file

    foreach net {VDD VSS} {
      if {![regexp -line "^sources\\.$net = (.*)\$" $sources -> points]} {
        error "$out_dir/reports/power_sources.toml has no feed points for $net"
      }
      set along {}
      foreach {match x y} [regexp -all -inline {\["M9", ([-\d.]+), ([-\d.]+)\]} $points] {
        dict lappend along $x $y
      }

      # Feed points of one bump lie within one bump length
      set bumps  {}
      dict for {x ys} $along {
        set group {}
        foreach y [lsort -real $ys] {
          if {[llength $group] && $y - [lindex $group 0] >= $bump_length} {
            lappend bumps [list $x [expr {[tcl::mathop::+ {*}$group] / [llength $group]}]]
            set group {}
          }
          lappend group $y
        }
        lappend bumps [list $x [expr {[tcl::mathop::+ {*}$group] / [llength $group]}]]
      }

      set straps {}
      foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [$box getTechLayer] eq $m9} {
            lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }

      set bterm  [$block findBTerm $net]
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
      foreach bump $bumps {
        lassign [lmap value $bump {expr {round($value * $dbu)}}] x y
        set strap {}
        foreach candidate $straps {
          lassign $candidate x0 y0 x1 y1
          if {$x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
            set strap $candidate
          }
        }
        if {$strap eq ""} {
          error "$net bump at [join $bump {, }] um stands on no M9 strap of $net"
        }
        lassign $strap x0 y0 x1 y1
        set half   [expr {round($bump_length / 2 * $dbu)}]
        set bpin   [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m9 $x0 [expr {max($y0, $y - $half)}] $x1 [expr {min($y1, $y + $half)}]
        $bpin setPlacementStatus FIRM
      }
    }
  }

  # The bloated obstructions cover the whole bounding box on every layer that
  # the level uses. The notches are cut out of them, so that the abstract has
  # the slice's L outline, or the top's eight notches, open to the neighbor's
  # macro.
  set full_lef   $views/$level.bloated.lef
  write_abstract_lef -bloat_occupied_layers $full_lef

  set tech       [ord::get_db_tech]
  set file [open $full_lef]
  set lines [split [read $file] "\n"]
  close $file
  set output {}
  set in_obs 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set cuts {}
      if {[dict exists $notches $layer]} {
        set cuts [dict get $notches $layer]
      } elseif {[[$tech findLayer $layer] getType] ne "ROUTING"} {
        set cuts $cell_notches
      }
    } elseif {$in_obs && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      set pieces [list [list $x0 $y0 $x1 $y1]]
      foreach cut $cuts {
        set pieces [concat {*}[lmap piece $pieces {rect_minus $piece $cut}]]
      }
      foreach piece $pieces {
        lappend output [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}$piece]
      }
      continue
    }
    lappend output $line
  }
  set file [open $views/$level.lef w]
  puts -nonewline $file [join $output "\n"]
  close $file
  file delete $full_lef
}
