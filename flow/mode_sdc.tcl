# ============================================================================
# mode_sdc.tcl
# Hand-off constraints of one sign-off mode
# ============================================================================

source flow/setup.tcl

set mode       $::env(MODE)
set handoff    $out_dir/final

set ::clock_tree_built 1
read_design $out_dir/6_final.odb

# The mode's constraints are read again on the extracted wires of every
# corner, so that each port budget refers to the register nearest the mean
# arrival, and the written file needs no sign-off procedure to be read.
foreach corner $corners {
  read_spef -corner $corner $handoff/${level}_$corner.spef
}
read_sdc $::env(SDC)

write_sdc -no_timestamp $handoff/$level.$mode.sdc
