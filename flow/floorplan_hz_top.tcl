# ============================================================================
# floorplan_hz_top.tcl
# Mirrored slice columns, edge regions, pins and taps
# ============================================================================

source flow/setup.tcl

read_design $out_dir/1_synth.v

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The swap comes first, so that the regions are sized for the scan flops.
source flow/scan.tcl

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
# Slice N stands in row N / 2 from the north, even numbers in the west
# column and odd ones in the east column.
set slices     {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hz_slice"} {
    regexp {\d+} [$inst getName] number
    lappend slices [list $number $inst]
  }
}
set slices     [lsort -integer -index 0 $slices]
set slice_master [[lindex $slices 0 1] getMaster]
set side       [expr {[$slice_master getWidth] / double($dbu)}]
set half       [expr {$side / 2}]

# ----------------------------------------------------------------------------
# Pins by edge
# ----------------------------------------------------------------------------
# Raster ports at the north end of the spine, depth ports at the south end
# between the retire ports of the west and east slices, and the register
# port, clocks, resets and test on the west edge
set north      [port_names rast*]
set south      [concat [port_names {retire0_* retire2_* retire4_* retire6_*}] \
                       [port_names depth*] \
                       [port_names {retire1_* retire3_* retire5_* retire7_*}]]
set west       [concat [port_names ahb_*] [port_names {hclk hresetn clk rst_n}] \
                       [port_names {mbist_* test_mode scan_en}]]

# ----------------------------------------------------------------------------
# Region members
# ----------------------------------------------------------------------------
# The south band holds the landing buffers, the merge crossbar, the depth
# ports and the register block with its request and response registers,
# the north band the raster skid buffers and the input crossbar, and the
# channel between rows 1 and 2 the AHB slave, its port registers and the
# BIST controller. The register block's 1,280 counter bits and their read
# multiplexer stood in the channel at first, and global routing overflowed
# there by over 17,000 units where the spine crosses it. The request
# registers follow the block, since their decode reaches its counters
# within one cycle. The block's drained flag is the exception. It is the
# AND of the raster readys, the skid buffers and the input credits, all in
# the north band, and from the south band its path missed setup by 55 ps
# over the spine's length, so it stands in the north band and only its
# output crosses. Registers join by name. Synthesis names the output
# registers of a module after the top's wires, so those are listed as well,
# and the last spine stage before each landing buffer after the buffer's
# inputs, so that stage is left to the stage rule below.
set region_registers {
  south   {g_spine*.u_landing_buffer.* u_merge_xbar.* g_depth*.u_depth_port.* depth*_reg u_reg_block.*
           request*_reg response*_reg acknowledge_reg}
  north   {g_raster*.u_raster_port.* u_input_xbar.* u_reg_block.drained_reg}
  control {u_ahb_slave.* u_mbist_ctrl.* ahb_*_reg main_reset_reg table_ready_reg slice_clear*_reg mbist_*_reg
           bist_address*_reg bist_enable_reg bist_pattern_reg bist_read_reg bist_write_reg}
}
set region_ports {
  south   {retire* depth*_ready}
  north   {rast*_valid rast*_data*}
  control {ahb_*}
}
set spine_stages {g_spine*.u_landing_buffer.in_*}
set regions    [dict keys $region_registers]

# Combinational cells reached from the nets given, forward through their
# loads or backward through their drivers, up to registers and slices
proc cone {nets direction} {
  set cells {}
  while {[llength $nets]} {
    set net  [lindex $nets end]
    set nets [lreplace $nets end end]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [info exists seen($net)]} {
      continue
    }
    set seen($net) 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set onward [expr {$direction eq "forward" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
      if {!$onward || [info exists reached($inst)] || [[$inst getMaster] isBlock]
          || [string match SDF* [[$inst getMaster] getName]]} {
        continue
      }
      set reached($inst) 1
      lappend cells $inst
      foreach pin [$inst getITerms] {
        if {$direction eq "forward" ? [$pin isOutputSignal] : [$pin isInputSignal]} {
          lappend nets [$pin getNet]
        }
      }
    }
  }
  return $cells
}

# Regions whose registers each cell feeds, through their data and clock
# pins. The slices' inputs count as outside every region.
proc fed_regions {} {
  set fed [dict create]
  foreach region [concat $::regions free] {
    set nets {}
    foreach inst $::flops {
      if {$::label($inst) eq $region} {
        lappend nets [[$inst findITerm D] getNet] [[$inst findITerm CLK] getNet]
      }
    }
    if {$region eq "free"} {
      foreach entry $::slices {
        foreach iterm [[lindex $entry 1] getITerms] {
          if {[$iterm isInputSignal]} {
            lappend nets [$iterm getNet]
          }
        }
      }
    }
    foreach inst [cone $nets backward] {
      dict lappend fed $inst $region
    }
  }
  return $fed
}

set flops      {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
    set name [string map {\\ ""} [$inst getName]]
    set label($inst) free
    foreach region $regions {
      foreach pattern [dict get $region_registers $region] {
        if {[string match $pattern $name] && ![string match $spine_stages $name]} {
          set label($inst) $region
        }
      }
    }
  }
}

# Logic that each region's registers and data ports drive
foreach region $regions {
  set nets {}
  foreach inst $flops {
    if {$label($inst) eq $region} {
      lappend nets [[$inst findITerm QN] getNet]
    }
  }
  foreach port [get_ports [dict get $region_ports $region]] {
    set net [[$block findBTerm [get_name $port]] getNet]
    set port_label($net) $region
    lappend nets $net
  }
  foreach inst [cone $nets forward] {
    lappend driven($inst) $region
  }
}

# A stage register that is loaded from one region, or loads one region, and
# meets no other, stands at the start or the end of its path in that region:
# a retire port register, the first spine stage after the input crossbar,
# the last credit stage before it.
set fed        [fed_regions]
foreach inst $flops {
  if {$label($inst) ne "free"} {
    continue
  }
  set met {}
  set input [[$inst findITerm D] getNet]
  if {[info exists port_label($input)]} {
    lappend met $port_label($input)
  }
  foreach iterm [$input getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [info exists driven($driver)]} {
      lappend met {*}$driven($driver)
    } elseif {[$iterm isOutputSignal] && [info exists label($driver)]} {
      lappend met $label($driver)
    }
  }
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [dict exists $fed $load]} {
      lappend met {*}[dict get $fed $load]
    } elseif {[$iterm isInputSignal] && [info exists label($load)]} {
      lappend met $label($load)
    }
  }
  set met [lsearch -all -inline -not [lsort -unique $met] free]
  if {[llength $met] == 1} {
    set promoted($inst) $met
  }
}
foreach {inst region} [array get promoted] {
  set label($inst) $region
}

# Logic joins a region when it feeds that region's registers alone.
set fed        [fed_regions]

foreach region $regions {
  set members($region) {}
  set area($region) 0.0
}
set strays     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[info exists label($inst)]} {
    set region $label($inst)
  } elseif {[dict exists $fed $inst] && [llength [dict get $fed $inst]] == 1} {
    set region [dict get $fed $inst]
  } else {
    set region free
  }
  if {$region ne "free"} {
    lappend members($region) $inst
    set area($region) [expr {$area($region) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  } elseif {[string match BUF* [$master getName]]} {
    lappend strays $inst
  }
}

# The clk reset synchronizer stands in the channel as well, midway between
# the raster readys at the north edge and the depth valids at the south
# edge, which its output gates within the cycle. Left free, it followed the
# south band's reset loads and missed the north ports by 169 ps at
# placement. It joins the fence without a label, since as a labeled
# register its reset would draw every stage register that the reset gates
# into two regions, and none of those would stay in its own.
foreach inst [$block getInsts] {
  if {[string match u_reset_sync_clk.* [string map {\\ ""} [$inst getName]]]
      && (![info exists label($inst)] || $label($inst) eq "free")} {
    set master [$inst getMaster]
    lappend members(control) $inst
    set area(control) [expr {$area(control) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}

# Synthesis buffers the high-fanout nets without knowing where their loads
# will stand. A tree that feeds more than one region, such as the
# synchronized reset's, then ran between the regions and back, and missed
# by 183 ps at the landing buffers. Such buffers go, and placement repair
# builds their trees again from the placed loads.
if {[llength $strays]} {
  remove_buffers {*}[lmap inst $strays {$inst getName}]
}

# The synchronized reset gates the raster readys at the north edge and the
# depth valids at the south edge within the cycle. On the shared reset net
# the test-mode multiplexer followed the landing buffers' thousands of reset
# loads to the south band, and the path to the north readys ran the die's
# height three times and missed by 640 ps at placement. The cells from the
# synchronizer to the port gates are therefore copied, so that the gates
# hang on a net of their own. Each copy reads the same inputs as its
# original, so the logic is unchanged.
proc reset_path {net target depth} {
  if {$net eq $target} {
    return [list {}]
  }
  if {$depth == 0 || [$net getSigType] ne "SIGNAL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      return {}
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set found [reset_path [$input getNet] $target [expr {$depth - 1}]]
        if {[llength $found]} {
          return [list [concat [lindex $found 0] [list $input]]]
        }
      }
    }
  }
  return {}
}

set sync_net   [[[$block findInst u_reset_sync_clk.synchronized_n_reg] findITerm QN] getNet]
set copy_of    [dict create]
set copy_inst  [dict create]
set copy_edges [dict create]
set copies     0
foreach port [get_ports {rast*_ready depth*_valid}] {
  set edge     [expr {[string match rast* [get_name $port]] ? "north" : "south"}]
  set port_net [[$block findBTerm [get_name $port]] getNet]
  set path     [lindex [reset_path $port_net $sync_net 8] 0]
  if {![llength $path]} {
    error "No path from the clk reset synchronizer to [get_name $port]"
  }
  # The path lists input pins from the synchronizer onward. The last one
  # belongs to the port gate, which stays, and every cell before it is
  # copied once for all gates.
  set net $sync_net
  foreach input [lrange $path 0 end-1] {
    set inst [$input getInst]
    if {![dict exists $copy_of $inst]} {
      set copy [odb::dbInst_create $block [$inst getMaster] "reset_port_copy_$copies"]
      set output [odb::dbNet_create $block "reset_port_net_$copies"]
      incr copies
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          if {[$pin getNet] eq [$input getNet]} {
            [$copy findITerm [[$pin getMTerm] getName]] connect $net
          } else {
            [$copy findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
          }
        } elseif {[$pin isOutputSignal]} {
          [$copy findITerm [[$pin getMTerm] getName]] connect $output
        }
      }
      dict set copy_of $inst $output
      dict set copy_inst $output $copy
    }
    set net [dict get $copy_of $inst]
    dict lappend copy_edges $net $edge
  }
  set gate_pin [lindex $path end]
  $gate_pin disconnect
  $gate_pin connect $net
}
puts [format "%-30s %10d" "Reset path cells copied" $copies]

# The copies that serve both edges join the synchronizer in the channel.
# Left free, they followed the four south gates to 145 um, and the north
# readys missed by 47.6 ps after global routing.
dict for {net edges} $copy_edges {
  if {[llength [lsort -unique $edges]] == 2} {
    set copy [dict get $copy_inst $net]
    set master [$copy getMaster]
    lappend members(control) $copy
    set area(control) [expr {$area(control) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}

# The originals of the copied cells drive the shared reset net, whose loads
# stand in every region, and they join the channel as well. Left free, the
# multiplexer followed the landing buffers to 85 um and the net's root stood
# at 315 um, so the reset ran half the die's height three times to the
# landing buffers and missed setup by 43.8 ps after global routing.
set placed_cells [dict create]
foreach region $regions {
  foreach inst $members($region) {
    dict set placed_cells $inst 1
  }
}
set joined_originals 0
foreach inst [dict keys $copy_of] {
  if {![dict exists $placed_cells $inst]} {
    set master [$inst getMaster]
    lappend members(control) $inst
    set area(control) [expr {$area(control) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr joined_originals
  }
}
puts [format "%-30s %10d" "Reset path originals joined" $joined_originals]

# Placement gives each port a buffer, which stands in the region at its pin.
set buffer_master [[ord::get_db] findMaster $buffer]
set buffer_area [expr {[$buffer_master getWidth] * [$buffer_master getHeight] / double($dbu * $dbu)}]
foreach {region pins} [list south $south north $north control $west] {
  set area($region) [expr {$area($region) + [llength $pins] * $buffer_area}]
}

set cell_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Slice origins lie on a 0.192 um grid in y, which keeps the slices' M4 and
# M6 pins on the top's tracks. Plain channels between slice rows are 10 um.
# The channel between rows 1 and 2 holds the control region and takes the
# most that stays within 12 um. Each band holds its region at the
# utilization below, inside the two core rows at the edge and the rows that
# the taps' halo removes beside the slices. The control region reaches into
# the spine above and below its channel as far as it needs.
set spine      30.24
set pin_grid   0.192
set margin     0.54
set halo       1.08
set utilization 0.55

# The north band is filled to 31% only. At 55% its rows along the die's edge
# stood at 75 to 88% after the tree, and the router left 12,337 violations
# where the crossbar's paths turn from the band into the spine. At 40% it
# still left 5,211 there, so the band grows by 10 um toward the outline
# goal. That also puts the die's north edge past the VDD bump row at
# 525 um, which the north band would otherwise lack.
set band_utilization [dict create south $utilization north 0.31]
set plain_pitch   [expr {ceil(($side + 10.0) / $pin_grid) * $pin_grid}]
set control_pitch [expr {floor(($side + 12.0) / $pin_grid) * $pin_grid}]
set channel    [expr {$plain_pitch - $side}]
set control_channel [expr {$control_pitch - $side}]
set width      [expr {2 * $side + $spine}]
set stack      [expr {2 * $plain_pitch + $control_pitch + $side}]

# The north region stands over the spine's north end, 36 um to either side.
# The crossbar's paths to all eight slices converge there, and spread over
# the die's width in a band 13 um tall, they overflowed its horizontal
# tracks in global routing by over 4,500 and spilled over the slices.
set region_width [dict create south $width north [expr {min($width, $spine + 2 * 36.0)}]]
foreach region {south north} {
  set rows_height [expr {$area($region) / [dict get $band_utilization $region] / [dict get $region_width $region]}]
  set band($region) [expr {ceil(max(10.0, $margin + $rows_height + $halo) / $pin_grid) * $pin_grid}]
}
set height     [expr {$band(south) + $stack + $band(north)}]

# The core stands two rows inside the north and south edges, so that the
# outer rails keep their vias. The slices stand flush with the west and
# east edges, where the notches open to the neighbors.
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $width $height] \
  -core_area [list 0 $margin $width [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Slice placement and notch keep-outs
# ----------------------------------------------------------------------------
# The east column is mirrored, so that both spine edges face the spine and
# both notches the outside. A notch keeps out every routing layer up to M7,
# for the neighboring color cache macro. M8 and M9 may cross it. No rows
# stand under a slice's outline, which keeps cells out of the notch. A
# placement blockage there would also count against each fenced region in
# global placement, which takes every hard blockage for part of the region.
set row_y      [list [expr {$band(south) + 2 * $plain_pitch + $control_pitch}] \
                     [expr {$band(south) + $plain_pitch + $control_pitch}] \
                     [expr {$band(south) + $plain_pitch}] \
                     $band(south)]
foreach entry $slices {
  lassign $entry number inst
  set y        [lindex $row_y [expr {$number / 2}]]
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
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      {*}[lmap value $notch {expr {round($value * $dbu)}}]
  }
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# The south and control regions span the die's width, the north region the
# spine's north end. Each fences its members, and cells that placement adds
# later join the region that they stand in. The control region reaches into
# the spine above and below its channel as far as it needs.
set control_y  [expr {[lindex $row_y 2] + $side}]
set channel_area [expr {$width * ($control_channel - 2 * $halo)}]
set extension  [expr {max(0.0, $area(control) / $utilization - $channel_area) / $spine / 2}]
set extension  [expr {ceil($extension / 0.27) * 0.27}]
set boxes [dict create \
  south   [list [list 0 $margin $width [expr {$band(south) - $halo}]]] \
  north   [list [list [expr {($width - [dict get $region_width north]) / 2}] [expr {$height - $band(north) + $halo}] \
                      [expr {($width + [dict get $region_width north]) / 2}] [expr {$height - $margin}]]] \
  control [list [list 0 [expr {$control_y + $halo}] $width [expr {$control_y + $control_channel - $halo}]] \
                [list $side [expr {$control_y + $halo - $extension}] [expr {$side + $spine}] \
                      [expr {$control_y + $halo}]] \
                [list $side [expr {$control_y + $control_channel - $halo}] [expr {$side + $spine}] \
                      [expr {$control_y + $control_channel - $halo + $extension}]]]]

foreach region $regions {
  set db_region [odb::dbRegion_create $block $region]
  $db_region setRegionType EXCLUSIVE
  foreach box [dict get $boxes $region] {
    odb::dbBox_create $db_region {*}[lmap value $box {expr {round($value * $dbu)}}]
  }
  set group [odb::dbGroup_create $db_region $region]
  foreach inst $members($region) {
    $group addInst $inst
  }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Pins stand about 0.1 um apart, alternating between two layers. The west
# pins enter through the channel between rows 1 and 2.
set pin_pitch  0.096
set center     [expr {$side + $spine / 2}]

set span       [expr {[llength $north] * $pin_pitch / 2}]
place_edge_pins $north north [expr {$center - $span}] [expr {$center + $span}] {M5 M7}

# The retire ports stand at four times the pitch on either side of the
# depth ports. Packed at the depth ports' pitch, each retire bit dropped
# into its port register and hold buffers at the pin's foot, and the sixth
# pass's router kept 455 of its last 472 violations at the east group.
set retire_pitch [expr {4 * $pin_pitch}]
set depth_pins [port_names depth*]
set depth_span [expr {[llength $depth_pins] * $pin_pitch / 2}]
place_edge_pins $depth_pins south [expr {$center - $depth_span}] [expr {$center + $depth_span}] {M5 M7}

set retire_west [port_names {retire0_* retire2_* retire4_* retire6_*}]
set retire_east [port_names {retire1_* retire3_* retire5_* retire7_*}]
set west_from  [expr {$center - $depth_span - [llength $retire_west] * $retire_pitch}]
place_edge_pins $retire_west south $west_from [expr {$center - $depth_span}] {M5 M7}
set east_to    [expr {$center + $depth_span + [llength $retire_east] * $retire_pitch}]
place_edge_pins $retire_east south [expr {$center + $depth_span}] $east_to {M5 M7}

# Scan pins stand on the west edge of the band nearest their chain's ends.
# The stitch cuts the top's scan flops by count from south to north, a
# quarter to each row of slices, and chain K's scan input joins the band
# that holds the middle of its quarter. With every scan pin in the control
# channel, the inputs of the chains that start in the south band missed
# setup by 95 ps at SS on the wire alone. Chain K's scan output follows
# slice K's last chain and joins the band next to that slice's row.
set flop_count [dict create south 0 control 0 north 0]
foreach inst $flops {
  if {$label($inst) ne "free"} {
    dict incr flop_count $label($inst)
  }
}
set total      [tcl::mathop::+ {*}[dict values $flop_count]]
set pin_bands  [dict create \
  south   [list [expr {$margin + $halo}] [expr {$band(south) - $halo}]] \
  control [list $control_y [expr {$control_y + $control_channel}]] \
  north   [list [expr {$height - $band(north) + $halo}] [expr {$height - $margin - $halo}]]]
set row_band   {north control control south}
set band_pins  [dict create south {} control {} north {}]
for {set k 0} {$k < 8} {incr k} {
  set middle   [expr {(3 - $k / 2 + 0.5) / 4.0 * $total}]
  set counted  0
  foreach region {south control north} {
    incr counted [dict get $flop_count $region]
    if {$counted >= $middle} {
      break
    }
  }
  dict lappend band_pins $region "scan_in\[$k\]"
  dict lappend band_pins [lindex $row_band [expr {$k / 2}]] "scan_out\[$k\]"
}
set scan_lines {}
dict for {region pins} $band_pins {
  lappend scan_lines [format "%-30s %s" "Scan pins, $region" [lsort -dictionary $pins]]
}

lappend west   {*}[lsort -dictionary [dict get $band_pins control]]
place_edge_pins $west west $control_y [expr {$control_y + $control_channel}] {M4 M6}
foreach region {south north} {
  set pins     [lsort -dictionary [dict get $band_pins $region]]
  if {[llength $pins]} {
    place_edge_pins $pins west {*}[dict get $pin_bands $region] {M4 M6}
  }
}

# ----------------------------------------------------------------------------
# Ties
# ----------------------------------------------------------------------------
# Each tie joins the region of the cell that it feeds.
repair_tie_fanout -separation 1.0 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 1.0 [lindex $tie_high 0]/[lindex $tie_high 1]

foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]] || [$inst getGroup] ne "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        set group [[$load getInst] getGroup]
        if {$load ne $iterm && $group ne "NULL"} {
          $group addInst $inst
          break
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set file [open $out_dir/reports/floorplan.txt w]
puts $file [format "%-30s %10.2f x %.2f um" "Die" $width $height]
puts $file [format "%-30s %10.2f um" "Slice side" $side]
puts $file [format "%-30s %10.2f um" "Spine" $spine]
puts $file [format "%-30s %10.2f um" "Plain channels" $channel]
puts $file [format "%-30s %10.2f um" "Channel between rows 1 and 2" $control_channel]
puts $file [format "%-30s %10.2f um" "South band" $band(south)]
puts $file [format "%-30s %10.2f um" "North band" $band(north)]
puts $file [format "%-30s %10.1f um2" "Standard cell area" $cell_area]
foreach region $regions {
  set box_area 0.0
  foreach box [dict get $boxes $region] {
    lassign $box xl yl xh yh
    set box_area [expr {$box_area + ($xh - $xl) * ($yh - $yl)}]
  }
  puts $file [format "%-30s %10.1f um2 %6d cells %6.1f %% of %.0f um2" "Region $region" \
    $area($region) [llength $members($region)] [expr {100 * $area($region) / $box_area}] $box_area]
}
puts $file [join $scan_lines "\n"]
close $file
puts [read [open $out_dir/reports/floorplan.txt]]

write_db $out_dir/2_floorplan.odb
