# ============================================================================
# scan.tcl
# Swap of every flop for its scan twin
# ============================================================================

# Each DFFHQN becomes the SDFH of its size and threshold voltage under the
# same name, with SE on scan_en. The chains are stitched by location after
# global placement, and until then each SI is held at its own QN. That gives
# QN a load and a short shift path like a stitched chain's, and builds no
# tie or fanout tree that stitching would have to remove.
set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped     0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[123])_(ASAP7_75t_[A-Z]+)$} $master_name -> size suffix]} {
    continue
  }
  set twin [[ord::get_db] findMaster SDFH${size}_$suffix]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach pin {CLK D QN} {
    [$scan findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets QN]
  incr swapped
}

puts "Scan swap: $swapped flops now SDFH"
