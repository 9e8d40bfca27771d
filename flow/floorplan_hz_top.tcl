# ============================================================================
# floorplan_hz_top.tcl
# Mirrored slice columns about the spine, pins and taps
# ============================================================================

source flow/setup.tcl

read_design $out_dir/1_synth.v

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
# Slice N stands in row N / 2 from the north, even numbers in the west
# column and odd ones in the east column.
set slices     {}
set cell_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "hz_slice"} {
    regexp {\d+} [$inst getName] number
    lappend slices [list $number $inst]
  } else {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set slices     [lsort -integer -index 0 $slices]
set slice_master [[lindex $slices 0 1] getMaster]
set side       [expr {[$slice_master getWidth] / double($dbu)}]
set half       [expr {$side / 2}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Slice origins lie on a 0.192 um grid in y, which keeps the slices' M4 and
# M6 pins on the top's tracks. The bands at the north and south ends hold the
# port registers, and grow when the spine and channels can't hold the top's
# cells at half utilization.
set spine      30.24
set pin_grid   0.192
set row_pitch  [expr {ceil(($side + 10.0) / $pin_grid) * $pin_grid}]
set channel    [expr {$row_pitch - $side}]
set width      [expr {2 * $side + $spine}]
set stack      [expr {3 * $row_pitch + $side}]

set utilization 0.5
set inner_area [expr {$spine * $stack + 3 * $channel * 2 * $side}]
set band       [expr {($cell_area / $utilization - $inner_area) / (2 * $width)}]
set band       [expr {ceil(max(10.0, $band) / $pin_grid) * $pin_grid}]
set height     [expr {2 * $band + $stack}]

# The core stands two rows inside the north and south edges, so that the
# outer rails keep their vias. The slices stand flush with the west and
# east edges, where the notches open to the neighbors.
set margin     0.54
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $width $height] \
  -core_area [list 0 $margin $width [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Slice placement and notch keep-outs
# ----------------------------------------------------------------------------
# The east column is mirrored, so that both spine edges face the spine and
# both notches the outside. A notch keeps out cells and every routing layer
# up to M7, for the neighboring color cache macro. M8 and M9 may cross it.
foreach entry $slices {
  lassign $entry number inst
  set row      [expr {$number / 2}]
  set y        [expr {$band + (3 - $row) * $row_pitch}]
  if {$number % 2 == 0} {
    set x           0
    set orientation R0
    set notch_x     0
  } else {
    set x           [expr {$side + $spine}]
    set orientation MY
    set notch_x     [expr {$x + $half}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation

  set notch [list $notch_x [expr {$y + $half}] [expr {$notch_x + $half}] [expr {$y + $side}]]
  create_blockage -region $notch
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      {*}[lmap value $notch {expr {round($value * $dbu)}}]
  }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 1.08 -halo_width_y 1.08

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Pins stand about 0.1 um apart, alternating between two layers.
set pin_pitch  0.096
set center     [expr {$side + $spine / 2}]

# Raster ports at the north end of the spine
set north      [port_names rast*]
set span       [expr {[llength $north] * $pin_pitch / 2}]
place_edge_pins $north north [expr {$center - $span}] [expr {$center + $span}] {M5 M7}

# Depth ports at the south end, between the retire ports of the west and
# east slices
set south      [concat [port_names {retire0_* retire2_* retire4_* retire6_*}] \
                       [port_names depth*] \
                       [port_names {retire1_* retire3_* retire5_* retire7_*}]]
set span       [expr {[llength $south] * $pin_pitch / 2}]
place_edge_pins $south south [expr {$center - $span}] [expr {$center + $span}] {M5 M7}

# Register port, clocks, resets and test on the west edge, in the channel
# between rows 1 and 2
set west       [concat [port_names ahb_*] [port_names {hclk hresetn clk rst_n}] \
                       [port_names {mbist_* test_mode scan_*}]]
set channel_y  [expr {$band + 1 * $row_pitch + $side}]
place_edge_pins $west west $channel_y [expr {$channel_y + $channel}] {M4 M6}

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
puts $file [format "%-30s %10.2f x %.2f um" "Die" $width $height]
puts $file [format "%-30s %10.2f um" "Slice side" $side]
puts $file [format "%-30s %10.2f um" "Spine" $spine]
puts $file [format "%-30s %10.2f um" "Channel between slice rows" $channel]
puts $file [format "%-30s %10.2f um" "North and south bands" $band]
puts $file [format "%-30s %10.1f um2" "Standard cell area" $cell_area]
puts $file [format "%-30s %10.1f %%" "Utilization outside slices" \
  [expr {100 * $cell_area / ($inner_area + 2 * $band * $width)}]]
close $file
puts [read [open $out_dir/reports/floorplan.txt]]

write_db $out_dir/2_floorplan.odb
