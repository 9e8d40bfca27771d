# ============================================================================
# synth.tcl
# Synthesis of one level to the kit's cells
# ============================================================================

yosys -import
source flow/setup.tcl

set netlist    $out_dir/1_synth.v
set reports    $out_dir/reports

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
foreach lib $libs(ss) {
  read_liberty -lib $lib
}
read_liberty -lib $macro_lib

# The hardened slice is a black box at the top.
set blackboxes {}
if {$level eq "hz_top"} {
  lappend blackboxes --blackboxed-module hz_slice
}
read_slang --top $level {*}$blackboxes {*}$::env(RTL_FILES)
hierarchy -check -top $level

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
# Adders stay generic for the delay mapping below, with Kogge-Stone carries.
synth -top $level -flatten -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# Register names follow the RTL, so that equivalence matches them.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# Every flop becomes DFFHQN, whose scan twin is SDFH.
set flop_lib [lsearch -inline $libs(ss) *SEQ_[lindex $vts 0]_*]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

set liberty_args {}
foreach lib $libs(ss) {
  lappend liberty_args -liberty $lib
}

set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $buffer"
puts $file "set_load 3.9"
close $file

# Map for delay against the main clock, 909 ps at the slow corner.
set abc_script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
abc -D 909 -script $abc_script -constr $constraints {*}$liberty_args {*}$dont_use_args

# Black boxes lose their parameters, which OpenROAD's netlist reader rejects.
set dump [tee -q -s result.string dump t:* t:*_ASAP7_75t_* %d]
set parameters {}
foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
  lappend parameters $name
}
foreach name [lsort -unique $parameters] {
  setparam -unset $name t:* t:*_ASAP7_75t_* %d
}

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $buffer A Y

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
tee -o $reports/synth_check.txt check -assert -mapped
tee -o $reports/synth_stat.txt stat {*}$liberty_args -liberty $macro_lib

set cells      [llength [tee -q -s result.string select -list t:*_ASAP7_75t_*]]
set flops      [llength [tee -q -s result.string select -list t:DFFHQN*]]
set macros     [llength [tee -q -s result.string select -list t:* t:*_ASAP7_75t_* %d]]
set stat_text  [tee -q -s result.string stat {*}$liberty_args]
regexp {Chip area for (?:top )?module '[^']+': ([0-9.]+)} $stat_text -> area

set file [open $reports/synth_summary.txt w]
puts $file [format "%-20s %10d" "Standard cells" $cells]
puts $file [format "%-20s %10d" "Flops" $flops]
puts $file [format "%-20s %10d" "Macros and blocks" $macros]
puts $file [format "%-20s %10.1f um2" "Standard cell area" $area]
foreach {vt tag} {LVT L RVT R SLVT SL} {
  set count [llength [tee -q -s result.string select -list t:*_ASAP7_75t_$tag]]
  puts $file [format "%-20s %10d %6.1f %%" "$vt cells" $count [expr {100.0 * $count / $cells}]]
}
close $file
log [read [open $reports/synth_summary.txt]]

write_verilog -noattr -noexpr -nohex -nodec $netlist
