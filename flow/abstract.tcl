# ============================================================================
# abstract.tcl
# Slice abstract and timing view for one corner
# ============================================================================

source flow/setup.tcl

set views      $out_dir/abstract
set corner     [lindex $corners 0]
file mkdir $views

# write_timing_model counts a port's driving cell into every arc, so the
# views come from a copy of the SDC without set_driving_cell.
set file [open $::env(SDC)]
set text [read $file]
close $file
regsub -all {\\\n} $text " " text
regsub -all -line {^\s*set_driving_cell\M.*$} $text "" text
set file [open $views/hz_slice.views.sdc w]
puts -nonewline $file $text
close $file
set ::env(SDC) $views/hz_slice.views.sdc

# A view taken after the clock tree times the tree. Taken from placement,
# its clock-to-output arcs left out the slice's insertion delay, and hold
# repair at the top put 11,050 buffers on the slice outputs and still
# missed by 136 ps at FF.
set ::clock_tree_built [expr {$::env(ABSTRACT_SOURCE) ne "4_place.odb"}]
read_design $out_dir/$::env(ABSTRACT_SOURCE)
estimate_parasitics -placement

write_timing_model -library_name hz_slice_$corner -cell_name hz_slice $views/hz_slice_$corner.lib

# The outline is the same at every corner, so the slow session writes it.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/hz_slice.lef
}
