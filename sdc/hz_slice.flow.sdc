# ============================================================================
# hz_slice.flow.sdc
# Slice constraints for placement, tree and routing
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The table macro has a typical view only, so it carries twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# Clock and reset
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports {clk rst_n}]

# Fragment in
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports {in_valid in_data*}]
set_load         5                           [get_ports in_credit]

# Fragment out
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports out_credit]
set_load         5                           [get_ports {out_valid out_data*}]

# Retire
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports {retire_valid retire_tag*}]

# Control and events
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports ctl_*]
set_load         5                           [get_ports evt_*]

# Memory BIST
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports {bist_enable bist_read bist_write bist_address* bist_pattern}]
set_load         5                           [get_ports bist_fail*]

# Scan
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports {scan_en test_mode scan_in*}]
set_load         5                           [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every slice input goes straight into a port register and every output
# leaves one, so the top gets 600 ps of the 909 ps cycle each way.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Reset, synchronized in the top
set_input_delay  {*}$outside -max 600 [get_ports rst_n]
set_input_delay  {*}$outside -min 0   [get_ports rst_n]

# Fragment in
set_input_delay  {*}$outside -max 600 [get_ports {in_valid in_data*}]
set_input_delay  {*}$outside -min 0   [get_ports {in_valid in_data*}]
set_output_delay {*}$outside -max 600 [get_ports in_credit]
set_output_delay {*}$outside -min 0   [get_ports in_credit]

# Fragment out
set_output_delay {*}$outside -max 600 [get_ports {out_valid out_data*}]
set_output_delay {*}$outside -min 0   [get_ports {out_valid out_data*}]
set_input_delay  {*}$outside -max 600 [get_ports out_credit]
set_input_delay  {*}$outside -min 0   [get_ports out_credit]

# Retire
set_input_delay  {*}$outside -max 600 [get_ports {retire_valid retire_tag*}]
set_input_delay  {*}$outside -min 0   [get_ports {retire_valid retire_tag*}]

# Control and events
set_input_delay  {*}$outside -max 600 [get_ports ctl_*]
set_input_delay  {*}$outside -min 0   [get_ports ctl_*]
set_output_delay {*}$outside -max 600 [get_ports evt_*]
set_output_delay {*}$outside -min 0   [get_ports evt_*]

# Memory BIST
set_input_delay  {*}$outside -max 600 [get_ports {bist_enable bist_read bist_write bist_address* bist_pattern}]
set_input_delay  {*}$outside -min 0   [get_ports {bist_enable bist_read bist_write bist_address* bist_pattern}]
set_output_delay {*}$outside -max 600 [get_ports bist_fail*]
set_output_delay {*}$outside -min 0   [get_ports bist_fail*]

# Scan
set_input_delay  {*}$outside -max 600 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0   [get_ports scan_in*]
set_output_delay {*}$outside -max 600 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Static test inputs
# ----------------------------------------------------------------------------
# scan_en and test_mode stay free here, so that the shift paths into the scan
# inputs are timed and get hold repair. Each changes only between modes, so
# its paths are bounded by one cycle with no hold check. The zero input delay
# gives their paths a clock, without which the flow's timer counts every scan
# enable as an unconstrained endpoint.
set_input_delay -clock clk 0 [get_ports {scan_en test_mode}]
# Mode pins change only between modes, so one cycle bounds them
set_max_delay -ignore_clock_latency 909 -from [get_ports {scan_en test_mode}]
# Mode pins are static while any register samples them
set_false_path -hold -from [get_ports {scan_en test_mode}]
