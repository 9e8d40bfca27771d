# ============================================================================
# check_views.tcl
# Hand-off views of one level read back in OpenROAD
# ============================================================================

# PART names the session: layout reads the DEF and the LEF abstract,
# netlist the logical netlist with its parasitics and mode constraints, and
# physical the netlist with supply pins. VIEWS is the build folder that
# holds LEVEL/final, so that a damaged copy can be checked in its place.
source flow/setup.tcl

set part       $::env(PART)
set views      $::env(VIEWS)/$level/final
set failures   0

proc judge {name passed text} {
  puts [string trimright [format "%s  %-28s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]]
  if {!$passed} {
    incr ::failures
  }
}

# Runs a read and returns its first warning or error, or nothing when clean.
# Warnings that match the pattern given are counted in ::passed_warnings.
proc read_clean {script {allowed ""}} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $script} message]
  set log [utl::teeStringEnd]
  if {$failed && [regexp -line {^.*\[ERROR [A-Z]+-\d+\].*$} $log line]} {
    return [string trim $line]
  } elseif {$failed} {
    return "error: [lindex [split $message \n] 0]"
  }
  set ::passed_warnings 0
  foreach line [regexp -all -line -inline {^.*\[(?:WARNING|ERROR) [A-Z]+-\d+\].*$} $log] {
    if {$allowed ne "" && [regexp $allowed $line]} {
      incr ::passed_warnings
    } else {
      return [string trim $line]
    }
  }
  return ""
}

proc need {path} {
  if {![file exists $path]} {
    error "$path is missing"
  }
  return $path
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ----------------------------------------------------------------------------
# Pin edges
# ----------------------------------------------------------------------------
# Signal pins by edge, as the specification places them
set pin_edges [dict get {
  hz_slice {east {*}}
  hz_top   {north {rast*}
            south {depth* retire*}
            west  {ahb_* clk rst_n hclk hresetn scan_* test_mode mbist_*}}
} $level]

proc pin_edge {name} {
  dict for {edge patterns} $::pin_edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $edge
      }
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Layout: DEF and LEF abstract
# ----------------------------------------------------------------------------
if {$part eq "layout"} {
  set problem [read_clean {
    read_lef $tech_lef
    foreach lef $cell_lefs {
      read_lef $lef
    }
    read_lef $macro_lef
    if {$level eq "hz_top"} {
      read_lef [need $::env(VIEWS)/hz_slice/final/hz_slice.lef]
    }
    read_def [need $views/$level.def]
  }]
  set block  [ord::get_db_block]
  if {$problem eq "" && $block ne "NULL"} {
    judge $level.def 1 [format "%d instances, %d nets, %d ports, %d obstructions" \
      [llength [$block getInsts]] [llength [$block getNets]] [llength [$block getBTerms]] \
      [llength [$block getObstructions]]]
  } else {
    judge $level.def 0 $problem
  }

  set problem [read_clean {
    read_lef [need $views/$level.lef]
  }]
  set master "NULL"
  if {$problem eq ""} {
    set master [[ord::get_db] findMaster $level]
  }
  if {$master eq "NULL"} {
    judge $level.lef 0 [expr {$problem eq "" ? "no macro $level" : $problem}]
  } else {
    judge $level.lef 1 [format "%.2f x %.2f um, %d pins, %d obstruction rectangles" \
      [microns [$master getWidth]] [microns [$master getHeight]] [llength [$master getMTerms]] \
      [llength [$master getObstructions]]]
  }

  if {$master ne "NULL" && $block ne "NULL"} {
    # Every port of the DEF is a pin of the abstract
    set missing {}
    foreach bterm [$block getBTerms] {
      if {[$master findMTerm [$bterm getName]] eq "NULL"} {
        lappend missing [$bterm getName]
      }
    }
    judge "$level.lef ports" [expr {![llength $missing]}] \
      [expr {[llength $missing] ? "[llength $missing] DEF ports without a pin, first [lindex $missing 0]" \
                                 : "every DEF port is a pin"}]

    # Signal pins on their edges
    set width  [$master getWidth]
    set height [$master getHeight]
    set counts {}
    set wrong  {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set name   [$mterm getName]
      set edges  {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box xMin] == 0}       { lappend edges west }
          if {[$box xMax] == $width}  { lappend edges east }
          if {[$box yMin] == 0}       { lappend edges south }
          if {[$box yMax] == $height} { lappend edges north }
        }
      }
      set edges  [lsort -unique $edges]
      set wanted [pin_edge $name]
      if {$edges eq [list $wanted]} {
        dict incr counts $wanted
      } else {
        lappend wrong "$name on {$edges}, wanted $wanted"
      }
    }
    set text   [join [lmap {edge count} $counts {format "%d %s" $count $edge}] ", "]
    judge "$level.lef pin edges" [expr {![llength $wrong]}] \
      [expr {[llength $wrong] ? "[llength $wrong] pins off their edge, first [lindex $wrong 0]" : $text}]

    # Each floorplan obstruction of the DEF is a notch, which the abstract
    # leaves open on the obstruction's layer
    set notches {}
    set closed  {}
    foreach obstruction [$block getObstructions] {
      set box    [$obstruction getBBox]
      set layer  [$box getTechLayer]
      dict set notches [box_list $box] 1
      foreach cover [$master getObstructions] {
        if {[$cover getTechLayer] eq $layer && [overlaps [box_list $cover] [box_list $box]]} {
          lappend closed "[$layer getName] at [format {%.2f %.2f} [microns [$box xMin]] [microns [$box yMin]]] um"
        }
      }
    }
    set expected [dict get {hz_slice 1 hz_top 8} $level]
    set open     [expr {[dict size $notches] == $expected && ![llength $closed]}]
    judge "$level.lef notches" $open [expr {[llength $closed] \
      ? "[llength $closed] obstructions inside a notch, first [lindex $closed 0]" \
      : "[dict size $notches] of $expected notches open, [llength [$block getObstructions]] layer obstructions"}]

    # The top's supply pins are its bumps: every M9 pin shape of a rail holds
    # four of the rail's feed points, and every feed point lies in one.
    if {$level eq "hz_top"} {
      set file [open [need $::env(VIEWS)/hz_top/reports/power_sources.toml]]
      set sources [read $file]
      close $file
      foreach net {VDD VSS} {
        set points {}
        if {[regexp -line "^sources\\.$net = (.*)\$" $sources -> list]} {
          foreach {match x y} [regexp -all -inline {\["M9", ([-\d.]+), ([-\d.]+)\]} $list] {
            lappend points [list $x $y]
          }
        }
        set mterm  [$master findMTerm $net]
        set shapes {}
        set others 0
        if {$mterm ne "NULL"} {
          foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
              if {[[$box getTechLayer] getName] eq "M9"} {
                lappend shapes [lmap value [box_list $box] {microns $value}]
              } else {
                incr others
              }
            }
          }
        }
        set held   0
        set uneven 0
        foreach shape $shapes {
          lassign $shape x0 y0 x1 y1
          set inside 0
          foreach point $points {
            lassign $point x y
            if {$x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
              incr inside
            }
          }
          incr held $inside
          if {$inside != 4} {
            incr uneven
          }
        }
        set good   [expr {[llength $points] && [llength $shapes] && !$uneven && !$others && $held == [llength $points]}]
        judge "$level.lef $net bumps" $good [format "%d M9 pins, %d of %d feed points held, %d pins not of four, %d shapes off M9" \
          [llength $shapes] $held [llength $points] $uneven $others]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Logical netlist, parasitics and mode constraints
# ----------------------------------------------------------------------------
proc read_netlist {path} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  read_lef $::macro_lef
  if {$::level eq "hz_top"} {
    read_lef [need $::env(VIEWS)/hz_slice/final/hz_slice.lef]
  }
  read_verilog [need $path]
  link_design $::level
}

if {$part eq "netlist"} {
  set problem [read_clean {
    read_netlist $views/$level.v
  }]
  set block  [ord::get_db_block]
  judge $level.v [expr {$problem eq "" && $block ne "NULL"}] [expr {$problem eq "" \
    ? [format "linked, %d instances, %d nets" [llength [$block getInsts]] [llength [$block getNets]]] : $problem}]

  # A SPEF cut at a net boundary reads without a warning, so each file is
  # also held to the drivers it leaves without wires. The final views leave
  # 28 at the slice and 31 at the top, constants and outputs without loads.
  set unannotated_limit 50
  if {$problem eq ""} {
    foreach corner $corners {
      set spef   $views/${level}_$corner.spef
      set problem [read_clean {
        read_spef -name $corner -corner $corner [need $spef]
      }]
      if {$problem eq ""} {
        sta::redirect_string_begin
        report_parasitic_annotation -name $corner
        set annotation [sta::redirect_string_end]
        if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} \
                $annotation -> unannotated partial]} {
          set problem "report_parasitic_annotation gave no driver counts"
        } elseif {$unannotated + $partial > $unannotated_limit} {
          set problem "$unannotated unannotated and $partial partially unannotated drivers, more than $unannotated_limit"
        }
      }
      judge [file tail $spef] [expr {$problem eq ""}] [expr {$problem eq "" \
        ? "read on $level.v, $unannotated unannotated and $partial partially unannotated drivers" : $problem}]
    }

    # The hand-off constraints must stand without sign-off's procedures.
    foreach mode {func shift mbist} {
      set sdc    $views/$level.$mode.sdc
      set problem [read_clean {
        set file [open [need $sdc]]
        set text [read $file]
        close $file
        if {[regexp -line {^\s*source\s.*$} $text line]} {
          error "sources another file: $line"
        }
        read_sdc $sdc
      }]
      judge [file tail $sdc] [expr {$problem eq ""}] [expr {$problem eq "" \
        ? [format "read on $level.v, %d clocks" [llength [all_clocks]]] : $problem}]
    }
  }
}

# ----------------------------------------------------------------------------
# Netlist with supply pins
# ----------------------------------------------------------------------------
if {$part eq "physical"} {
  # The Liberty views of the table macro and the slice have no supply pins,
  # so the timer's reader warns of their VDD and VSS connections, which
  # their LEF views do have. Fillers, taps and decaps have no Liberty view.
  set problem [read_clean {
    read_netlist $views/$level.physical.v
  } {STA-0201\].*(\.u_macro|u_slice_\d) +port (VDD|VSS) not found|ORD-2011\] LEF master (FILLER|TAPCELL|DECAP)\w*_ASAP7\w* has no liberty cell}]
  set block  [ord::get_db_block]
  set supplies {}
  if {$block ne "NULL"} {
    foreach name {VDD VSS} {
      if {[$block findBTerm $name] ne "NULL"} {
        lappend supplies $name
      }
    }
  }
  set good   [expr {$problem eq "" && $block ne "NULL" && [lsort $supplies] eq {VDD VSS}}]
  judge $level.physical.v $good [expr {$problem eq "" \
    ? [format "linked, %d instances, %d nets, supply ports {%s}, %d warnings of macro supplies and physical cells" \
        [llength [$block getInsts]] [llength [$block getNets]] [lsort $supplies] $::passed_warnings] \
    : $problem}]
}

if {$failures} {
  exit 1
}
