# ============================================================================
# scan_chains.tcl
# Scan chain trace with order and polarity
# ============================================================================

# A chain is traced from scan_in[k] through SI pins, each flop's QN and any
# buffers, inverters or lockup latches on the way to scan_out[k]. The scan
# flop has QN only, so every flop inverts the shifted bit once.

# The SI pins and scan outputs that a net reaches, each with the inverters,
# buffers and latches passed on the way. A port register's QN also reaches
# its own port, which is not part of the chain.
proc scan_loads {net inverters buffers latches} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      if {[string match scan_in* [[$iterm getMTerm] getName]]} {
        lappend found [list block $iterm $inverters $buffers $latches]
      }
      continue
    }
    if {[string match SDF* $master]} {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inverters $buffers $latches]
      }
      continue
    }
    if {![regexp {^(BUF|HB|INV|DLL|DHL)} $master -> kind]} {
      continue
    }
    set more_inverters [expr {$inverters + ($kind eq "INV")}]
    set more_buffers   [expr {$buffers + ($kind in {BUF HB})}]
    set more_latches   [expr {$latches + ($kind in {DLL DHL})}]
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend found {*}[scan_loads [$out getNet] $more_inverters $more_buffers $more_latches]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm $inverters $buffers $latches]
    }
  }
  return $found
}

# Writes the chain summary to summary_file and every flop's place in its
# chain to order_file, and returns the number of faults found.
proc report_scan_chains {chain_count summary_file order_file} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set faults {}
  set rows   {}
  array set seen {}

  set order [open $order_file w]
  puts $order "# chain position flop inversions_from_scan_in"

  for {set k 0} {$k < $chain_count} {incr k} {
    set bterm [$block findBTerm "scan_in\[$k\]"]
    set next  [scan_loads [$bterm getNet] 0 0 0]
    set flops 0
    set inversions 0
    set buffers 0
    set latches 0
    set length 0.0
    set last_box [$bterm getBBox]
    set last_name ""

    set segments 0
    while {[llength $next] == 1 && [lindex $next 0 0] in {flop block}} {
      lassign [lindex $next 0] kind inst hop_inverters hop_buffers hop_latches

      # A hardened block's chain is traced in its own report. Its scan_in
      # leads on to the scan_out of the same index.
      if {$kind eq "block"} {
        set block_inst [$inst getInst]
        set index    [string map {scan_in scan_out} [[$inst getMTerm] getName]]
        set out_term [$block_inst findITerm $index]
        incr inversions $hop_inverters
        incr buffers $hop_buffers
        incr latches $hop_latches
        incr segments
        puts $order [format "%d %5d %s/%s %d block" $k $flops [$block_inst getName] [[$inst getMTerm] getName] $inversions]
        if {[info exists seen_block([$block_inst getName]/$index)] || [$out_term getNet] eq "NULL"} {
          lappend faults "chain $k passes [$block_inst getName] $index twice or leaves it unconnected"
          break
        }
        set seen_block([$block_inst getName]/$index) $k
        set next [scan_loads [$out_term getNet] 0 0 0]
        continue
      }
      if {[info exists seen([$inst getName])]} {
        lappend faults "chain $k passes [$inst getName] twice"
        break
      }
      set seen([$inst getName]) $k
      incr flops
      incr inversions $hop_inverters
      incr buffers $hop_buffers
      incr latches $hop_latches
      set box [$inst getBBox]
      set length [expr {$length + (abs([$box xMin] + [$box xMax] - [$last_box xMin] - [$last_box xMax]) + abs([$box yMin] + [$box yMax] - [$last_box yMin] - [$last_box yMax])) / (2.0 * $dbu)}]
      set last_box $box
      set last_name [$inst getName]
      puts $order [format "%d %5d %s %d" $k $flops [$inst getName] $inversions]

      # The flop's own QN
      incr inversions
      set next [scan_loads [[$inst findITerm QN] getNet] 0 0 0]
    }

    set ending [lindex $next 0]
    if {[llength $next] != 1 || [lindex $ending 0] ne "port" || [[lindex $ending 1] getName] ne "scan_out\[$k\]"} {
      lappend faults "chain $k ends after $flops flops without reaching scan_out\[$k\] alone"
    } else {
      lassign $ending kind port hop_inverters hop_buffers hop_latches
      incr inversions $hop_inverters
      incr buffers $hop_buffers
      incr latches $hop_latches
      set box [$port getBBox]
      set length [expr {$length + (abs([$box xMin] + [$box xMax] - [$last_box xMin] - [$last_box xMax]) + abs([$box yMin] + [$box yMax] - [$last_box yMin] - [$last_box yMax])) / (2.0 * $dbu)}]
    }
    set polarity [expr {$inversions % 2 ? "inverted" : "true"}]
    lappend rows [list $k $flops $segments $inversions $polarity $buffers $latches $length $last_name]
  }
  close $order

  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  set missing [expr {$scan_flops - [array size seen]}]
  if {$missing} {
    lappend faults "$missing scan flops are on no chain"
  }

  set file [open $summary_file w]
  puts $file [format "%-6s %6s %6s %11s %9s %8s %8s %10s  %s" \
    Chain Flops Blocks Inversions Polarity Buffers Latches "Length um" "Last flop"]
  foreach row $rows {
    lassign $row k flops segments inversions polarity buffers latches length last_name
    puts $file [format "%-6d %6d %6d %11d %9s %8d %8d %10.1f  %s" \
      $k $flops $segments $inversions $polarity $buffers $latches $length $last_name]
  }
  puts $file ""
  puts $file "Inversions count every QN and inverter from scan_in to scan_out, outside"
  puts $file "the hardened blocks. A flop holds the scan_in bit inverted as often as"
  puts $file "its order line says. Blocks counts the block chains that a chain passes,"
  puts $file "each traced in the block's own report."
  puts $file "Length is the Manhattan distance from pin to pin along the chain."
  puts $file [format "Faults: %d" [llength $faults]]
  foreach fault $faults {
    puts $file "  $fault"
  }
  close $file
  puts [read [open $summary_file]]
  return [llength $faults]
}

# Top segments that end on a synchronizer's first stage, each as its last
# two flops
proc segment_ends_on_synchronizer {} {
  set block [ord::get_db_block]
  set found {}
  set k 0
  while {[set bterm [$block findBTerm "scan_in\[$k\]"]] ne "NULL"} {
    set previous ""
    set last ""
    set next [scan_loads [$bterm getNet] 0 0 0]
    while {[llength $next] == 1 && [lindex $next 0 0] in {flop block}} {
      lassign [lindex $next 0] kind item
      if {$kind eq "block"} {
        if {$last ne "" && [string match *sync.first_reg [$last getName]]} {
          lappend found [list $previous $last]
        }
        set index    [string map {scan_in scan_out} [[$item getMTerm] getName]]
        set next     [scan_loads [[[$item getInst] findITerm $index] getNet] 0 0 0]
        set previous ""
        set last     ""
        continue
      }
      set previous $last
      set last     $item
      set next     [scan_loads [[$item findITerm QN] getNet] 0 0 0]
    }
    incr k
  }
  return $found
}

# Buffers left without a load are removed back towards the flop.
proc remove_dangling_buffers {net} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set driver [lindex [$net getITerms] 0]
    set inst   [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      break
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

# The scan input where a flop's chain goes on, past any buffers and
# inverters on the way, which may carry the flop's function as well
proc chain_target {flop} {
  set loads [scan_loads [[$flop findITerm QN] getNet] 0 0 0]
  if {[llength $loads] != 1} {
    error "[$flop getName] has [llength $loads] scan loads, expected one"
  }
  lassign [lindex $loads 0] kind item
  if {$kind eq "flop"} {
    return [$item findITerm SI]
  }
  return $item
}

# Whether a pin is driven from a net through buffers and inverters alone
proc driven_through_buffers {pin net} {
  set current [$pin getNet]
  for {set depth 0} {$depth < 16 && $current ne "NULL"} {incr depth} {
    if {$current eq $net} {
      return 1
    }
    set driver ""
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set current [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# A top segment that ends on a reset synchronizer's first stage, whose
# output would then leave for a slice's scan input, is swapped with the flop
# before it, the synchronizer's own second stage. The second stage's input
# takes the chain from before it, the first stage's output feeds the second
# stage's scan input, and the second stage's output continues the chain.
# Only the scan input at the end of the hop moves. The hop's buffers also
# drive the second stage's data input, and moving the first of them had
# fed the second stage from its own output. The swap therefore stops the
# stage unless the first stage still drives the second one's data input.
# Where the hop leaves for a slice, whose chains run on clk, a lockup latch
# on the synchronizer's clock holds the bit for half a shift cycle.
# Returns the number of swaps, each written to report_file.
proc move_synchronizer_segment_ends {report_file} {
  set file  [open $report_file w]
  set swaps 0
  foreach pair [segment_ends_on_synchronizer] {
    lassign $pair second first
    set stage [string map {u_sync.first_reg synchronized_n_reg} [$first getName]]
    if {$second eq "" || [$second getName] ne $stage} {
      close $file
      error "[$first getName] ends a scan segment after a flop other than its second stage"
    }
    set chain_in [[$second findITerm SI] getNet]
    set between  [[$first findITerm SI] getNet]
    set target   [chain_target $first]
    set hop_net  [$target getNet]

    [$first findITerm SI] disconnect
    [$first findITerm SI] connect $chain_in
    [$second findITerm SI] disconnect
    [$second findITerm SI] connect [[$first findITerm QN] getNet]
    $target disconnect
    set latch_note ""
    if {[$target getInst] ne "NULL" && [[[$target getInst] getMaster] isBlock]} {
      set block  [ord::get_db_block]
      set name   "scan_lockup_[string map {. _} [$second getName]]"
      set latch  [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_$::vt_tag] $name]
      $latch setLocation {*}[$second getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect [[$second findITerm QN] getNet]
      [$latch findITerm CLK] connect [[$second findITerm CLK] getNet]
      set latch_net [odb::dbNet_create $block "${name}_out"]
      [$latch findITerm Q] connect $latch_net
      $target connect $latch_net
      set latch_note ", lockup latch $name added"
    } else {
      $target connect [[$second findITerm QN] getNet]
    }
    set buffers [expr {[remove_dangling_buffers $between] + [remove_dangling_buffers $hop_net]}]

    if {![driven_through_buffers [$second findITerm D] [[$first findITerm QN] getNet]]} {
      close $file
      error "Moving [$first getName] ahead of [$second getName] cut the synchronizer between them"
    }
    puts $file "[$first getName] moved ahead of [$second getName], $buffers buffers removed$latch_note"
    incr swaps
  }
  puts $file "Swaps: $swaps"
  close $file
  return $swaps
}
