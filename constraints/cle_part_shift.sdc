# cle_part scan shift mode

set_units -time ps -capacitance fF

# Clock
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 21 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Test control
# Select the scan input of every scan flop, as scan_en is high in shift.
set_case_analysis 1 [get_ports scan_en]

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

# Scan chains, from and to the top's scan ports
set inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max 3500 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 3500 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Functional ports, wired as in functional mode
set inputs [get_ports {rst_n smp_* seq_* cfg_*}]
set_input_delay {*}$core -max 450 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 400 [get_ports ret_*]
set_output_delay {*}$core -min 0 [get_ports ret_*]
