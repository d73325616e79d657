# cle_part functional mode

set_units -time ps -capacitance fF

# Clock
create_clock -name clk_core -period 707.65 [get_ports clk_core]
set_clock_uncertainty -setup 21 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Test control
# Hold every scan flop on its functional input, as scan_en is low in functional operation.
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The chunk-buffer and tap-profile macros have only a typical view, so their delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Sample writes, broadcast, configuration and reset
set inputs [get_ports {rst_n smp_* seq_* cfg_*}]
set_input_delay {*}$core -max 450 $inputs
set_input_delay {*}$core -min 0 $inputs

# Returns
set outputs [get_ports ret_*]
set_output_delay {*}$core -max 400 $outputs
set_output_delay {*}$core -min 0 $outputs

# Scan ports
set_input_delay 0 -clock clk_core [get_ports {scan_in[*]}]
set_output_delay 0 -clock clk_core [get_ports {scan_out[*]}]
# The chains do not shift in functional mode, so scan_in is never captured and is only bounded to one cycle.
set_max_delay 707.65 -ignore_clock_latency -from [get_ports {scan_in[*]}]
# scan_in does not change in functional operation, so it has no hold check.
set_false_path -hold -from [get_ports {scan_in[*]}]
# The chains do not shift in functional mode, so scan_out is never observed and is only bounded to one cycle.
set_max_delay 707.65 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# scan_out is not observed in functional operation, so it has no hold check.
set_false_path -hold -to [get_ports {scan_out[*]}]
