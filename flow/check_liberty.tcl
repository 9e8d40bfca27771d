# ============================================================================
# check_liberty.tcl
# Timing views of one level read back in OpenSTA
# ============================================================================

set level      $::env(LEVEL)
set views      $::env(VIEWS)/$level/final
set failures   0

foreach corner {ss tt ff} {
  set path     $views/${level}_$corner.lib
  set problem  ""
  set cell     ""
  if {![file exists $path]} {
    set problem "$path is missing"
  } elseif {[catch {read_liberty $path} message]} {
    set problem "error: [lindex [split $message \n] 0]"
  } else {
    set cell [get_lib_cells -quiet ${level}_$corner/$level]
    if {$cell eq ""} {
      set problem "no cell $level in library ${level}_$corner"
    }
  }

  if {$problem eq ""} {
    set pins   [get_lib_pins -quiet ${level}_$corner/$level/*]
    puts [format "PASS  %-28s %d pins" [file tail $path] [llength $pins]]
  } else {
    puts [format "FAIL  %-28s %s" [file tail $path] $problem]
    incr failures
  }
}

if {$failures} {
  exit 1
}
