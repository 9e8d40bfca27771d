# ============================================================================
# setup.tcl
# Kit libraries, corners, parasitics and derates
# ============================================================================

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
set platform   $::env(FLOW_HOME)/platforms/asap7
set lib_dir    $platform/lib/NLDM
set level      $::env(LEVEL)
set out_dir    build/$level

# The first threshold voltage gives the flops, ties, taps and clock buffers.
set vts        {LVT RVT SLVT}
set vt_tag     L

foreach {corner kit_corner} {ss SS tt TT ff FF} {
  set libs($corner) {}
  foreach vt $vts {
    lappend libs($corner) \
      $lib_dir/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
  }
}

set tech_lef   $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs  [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# Table macro, typical view only
set macro      fakeregfile_128x64
set macro_lef  $platform/lef/$macro.lef
set macro_lib  $lib_dir/$macro.lib

set tie_high   [list TIEHIx1_ASAP7_75t_$vt_tag H]
set tie_low    [list TIELOx1_ASAP7_75t_$vt_tag L]
set buffer     BUFx2_ASAP7_75t_$vt_tag
set tap_cell   TAPCELL_ASAP7_75t_$vt_tag

# Signal routing layers. M1 carries the rails and the cells' own pins, and
# the top leaves M8 and M9 to its supply mesh.
set signal_layers [dict get {hz_slice M2-M6 hz_top M2-M7} $level]

# The platform bars the fractional sizes. DFFHQx4 has no scan twin, the
# asynchronous flop none at all, and scan flops and clock gates come from
# the scan swap and the RTL only.
set dont_use   {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFASRHQNx1_ASAP7* SDF* ICG*}

# Yosys needs only the names above
if {[info commands read_lef] eq ""} {
  return
}

# Hardened slice, as the top sees it. The hand-off views of the final
# slice, unless the make run names an earlier abstract.
set slice_views build/hz_slice/final
if {[info exists ::env(ABSTRACT_SOURCE)] && $::env(ABSTRACT_SOURCE) ne "6_final.odb"} {
  set slice_views build/hz_slice/abstract
}

# ----------------------------------------------------------------------------
# OpenROAD session
# ----------------------------------------------------------------------------
# Output pins with timing groups in the kit's Liberty, and the non-unate XOR
# arcs of its newer RVT fast library, which the slow one lacks and which
# are dropped
suppress_message STA 1212
suppress_message STA 1111
set_thread_count $::env(THREADS)

# One corner a session for views, slow and fast for the flow
set corners    $::env(CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $libs($corner) {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $macro_lib
  if {$level eq "hz_top"} {
    read_liberty -corner $corner $slice_views/hz_slice_$corner.lib
  }
}

# A stage starts from the netlist or from the last checkpoint, then reads
# the constraints, derates and wire parasitics.
proc read_design {checkpoint} {
  if {[file extension $checkpoint] eq ".v"} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
      read_lef $lef
    }
    read_lef $::macro_lef
    if {$::level eq "hz_top"} {
      read_lef $::slice_views/hz_slice.lef
    }
    read_verilog $checkpoint
    link_design $::level
  } else {
    read_db $checkpoint
  }

  # A constraint that matches nothing stops the stage.
  utl::teeStringBegin
  read_sdc $::env(SDC)
  set sdc_log [utl::teeStringEnd]
  if {[regexp {\[WARNING STA-\d+\] [^\n]*(not found|no valid objects)} $sdc_log match]} {
    error "$::env(SDC) names an object that does not exist: $match"
  }

  set_timing_derate -early 0.95
  set_timing_derate -late  1.05
  # The macro has only a typical view, so it gets twice the derate.
  set macro_cells [get_lib_cells */$::macro]
  set_timing_derate -early 0.90 -cell_delay $macro_cells
  set_timing_derate -late  1.10 -cell_delay $macro_cells

  source $::platform/setRC.tcl
  # The platform's clock wire estimate is 51 ohm/um. Clock nets are routed
  # on M5 and above, which has 19.
  set_wire_rc -clock -layer M5
  # The platform leaves M8 and M9 without resistance, which stops the
  # power grid analysis. Values from the kit's extraction rules.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Port names matching the patterns, in dictionary order
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

# Pins spread evenly along one die edge between two coordinates, in the
# order given, each on the next of the layers and on that layer's tracks
proc place_edge_pins {names edge from to layers} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set step  [expr {($to - $from) / double([llength $names])}]
  set index 0

  foreach name $names {
    set layer [[ord::get_db_tech] findLayer [lindex $layers [expr {$index % [llength $layers]}]]]
    set grid  [$block findTrackGrid $layer]
    if {$edge in {east west}} {
      lassign [$grid getGridPatternY 0] origin lines pitch
    } else {
      lassign [$grid getGridPatternX 0] origin lines pitch
    }
    set along [expr {($from + ($index + 0.5) * $step) * $dbu}]
    set along [expr {($origin + round(($along - $origin) / double($pitch)) * $pitch) / double($dbu)}]
    set width [expr {[$layer getWidth] / double($dbu)}]

    # Pin centres, half a pin length inside the edge
    switch $edge {
      east  {set location [list [expr {[$die xMax] / double($dbu) - 0.12}] $along]}
      west  {set location [list [expr {[$die xMin] / double($dbu) + 0.12}] $along]}
      north {set location [list $along [expr {[$die yMax] / double($dbu) - 0.12}]]}
      south {set location [list $along [expr {[$die yMin] / double($dbu) + 0.12}]]}
    }
    if {$edge in {east west}} {
      set size [list 0.24 $width]
    } else {
      set size [list $width 0.24]
    }
    place_pin -pin_name $name -layer [$layer getName] -location $location \
      -pin_size $size -force_to_die_boundary
    incr index
  }
}
