# ============================================================================
# write_netlist.tcl
# Netlist of a stitched database for the shift test
# ============================================================================

read_db $::env(ODB)
write_verilog $::env(NETLIST)
