# ============================================================================
# floorplan_hz_slice.tcl
# L-shaped slice outline, macros, pins and taps
# ============================================================================

source flow/setup.tcl

read_design $out_dir/1_synth.v

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The L is three quarters of a square whose side gives 54% utilization over
# the L, counting standard cells and macros. The side is a multiple of
# 2.16 um, which holds whole rows, sites and M1 to M5 tracks.
set macros     {}
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] eq $macro} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization 0.54
set grid        2.16
set margin      1.08
set core_side   [expr {sqrt(($cell_area + $macro_area) / $utilization / 0.75)}]
set core_side   [expr {round($core_side / $grid) * $grid}]
set side        [expr {$core_side + 2 * $margin}]
set half        [expr {$side / 2}]
set inner       [expr {$side - $margin}]

# The notch is the north-west quadrant, away from the spine on the east
# edge, and rows are made only in the L.
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0  $side 0  $side $side  0 $side] \
  -core_area [list $margin $margin  $inner $margin  $inner $inner \
                   $half $inner  $half $half  $margin $half]
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Notch
# ----------------------------------------------------------------------------
# The routing obstructions stand one site off the L's inner edges, so that
# the rails on those edges keep their vias to the straps.
create_blockage -region [list 0 $half $half $side]
set edge_gap    [expr {round(0.054 * $dbu)}]
foreach layer {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    0 [expr {round($half * $dbu) + $edge_gap}] \
    [expr {round($half * $dbu) - $edge_gap}] [expr {round($side * $dbu)}]
}

# ----------------------------------------------------------------------------
# Table macros
# ----------------------------------------------------------------------------
# The four macros stand side by side in the outer arm under the notch,
# mirrored so that their pins face east to the spine arm. Each one's slot
# leaves a channel beside its pins for the hold buffers of its inputs.
set macros      [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set slot        [expr {($half - $margin) / [llength $macros]}]
set macro_y     [expr {floor(($half - $macro_height) / $grid) * $grid}]

set site        0.054
set index 0
foreach inst $macros {
  set macro_x [expr {$margin + round($index * $slot / $site) * $site}]
  place_macro -macro_name [$inst getName] -location [list $macro_x $macro_y] -orientation MY
  incr index
}

# A macro input gets about five hold buffers beside the macro, in its
# channel less a halo of 0.54 um on either side.
set halo        0.54
set channel     [expr {$slot - $macro_width - 2 * $halo}]
set inputs      0
foreach iterm [[lindex $macros 0] getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
    incr inputs
  }
}
set buffer_area [expr {5 * $inputs * 0.27 * 0.27}]
set channel_area [expr {$channel * $macro_height}]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every signal pin is on the spine edge, grouped in the order of the data
# flow from the input port at the north end to the output port at the south
# end, with the clock in the middle.
set groups {in_* retire_* ctl_* {clk rst_n} evt_* bist_* {test_mode scan_*} out_*}
set names {}
foreach group $groups {
  lappend names {*}[port_names $group]
}
place_edge_pins [lreverse $names] east $margin $inner {M4 M6}

# ----------------------------------------------------------------------------
# Scan and ties
# ----------------------------------------------------------------------------
source flow/scan.tcl

repair_tie_fanout -separation 1.0 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 1.0 [lindex $tie_high 0]/[lindex $tie_high 1]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set file [open $out_dir/reports/floorplan.txt w]
puts $file [format "%-30s %10.2f um" "Bounding box side" $side]
puts $file [format "%-30s %10.2f um" "Notch side" $half]
puts $file [format "%-30s %10.1f um2" "Standard cell area" $cell_area]
puts $file [format "%-30s %10.1f um2" "Macro area" $macro_area]
puts $file [format "%-30s %10.1f %%" "Utilization over the L" \
  [expr {100 * ($cell_area + $macro_area) / ($core_side * $core_side * 0.75)}]]
puts $file [format "%-30s %10.2f um" "Macro channel after halos" $channel]
puts $file [format "%-30s %10.1f um2" "Hold buffers, 5 an input" $buffer_area]
puts $file [format "%-30s %10.1f um2" "Channel area" $channel_area]
close $file
puts [read [open $out_dir/reports/floorplan.txt]]

write_db $out_dir/2_floorplan.odb
