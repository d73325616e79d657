# cle_top functional mode

set_units -time ps -capacitance fF

# Clocks
# clk_core starts at the PLL output, ahead of the bypass mux that selects scan_clk in shift.
create_clock -name clk_core -period 707.65 [get_pins u_pll/CLKOUT]
create_clock -name s_axis_aclk -period 1017.25 [get_ports s_axis_aclk]
create_clock -name m_axis_aclk -period 1017.25 [get_ports m_axis_aclk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_clock -name ref_clk -period 8138 [get_ports ref_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test control
# Hold the four clock muxes on their functional inputs, as scan_mode is low in functional operation.
set_case_analysis 0 [get_ports scan_mode]
# Hold every scan flop on its functional input, as scan_en is low in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Tie off scan_clk, which no clock mux selects in functional operation.
set_case_analysis 0 [get_ports scan_clk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The sequence-store and covariance macros have only a typical view, so their delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl

# Sample ingress
set ingress [at_mean_arrival s_axis_aclk]
set inputs [get_ports {s_axis_aresetn s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast}]
set_input_delay {*}$ingress -max 450 $inputs
set_input_delay {*}$ingress -min 0 $inputs
set_output_delay {*}$ingress -max 450 [get_ports s_axis_tready]
set_output_delay {*}$ingress -min 0 [get_ports s_axis_tready]

# Results
set results [at_mean_arrival m_axis_aclk]
set outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast}]
set_output_delay {*}$results -max 400 $outputs
set_output_delay {*}$results -min 0 $outputs
set inputs [get_ports {m_axis_aresetn m_axis_tready}]
set_input_delay {*}$results -max 400 $inputs
set_input_delay {*}$results -min 0 $inputs

# Register ring
set ring [at_mean_arrival ring_clk]
set inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -max 5000 $inputs
set_input_delay {*}$ring -min 0 $inputs
set outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -max 5000 $outputs
set_output_delay {*}$ring -min 0 $outputs

# Core reset
set_input_delay 0 -clock clk_core [get_ports core_rst_n]
# core_rst_n asserts the core reset asynchronously and is released through reset synchronizers, so it is bounded to one core cycle.
set_max_delay 707.65 -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n is asynchronous, so it has no hold check.
set_false_path -hold -from [get_ports core_rst_n]

# Scan ports
set_input_delay 0 -clock clk_core [get_ports {scan_in[*]}]
set_output_delay 0 -clock clk_core [get_ports {scan_out[*]}]
# The chains do not shift in functional mode, so scan_in is never captured and is only bounded to one core cycle.
set_max_delay 707.65 -ignore_clock_latency -from [get_ports {scan_in[*]}]
# scan_in does not change in functional operation, so it has no hold check.
set_false_path -hold -from [get_ports {scan_in[*]}]
# The chains do not shift in functional mode, so scan_out is never observed and is only bounded to one core cycle.
set_max_delay 707.65 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# scan_out is not observed in functional operation, so it has no hold check.
set_false_path -hold -to [get_ports {scan_out[*]}]

# PLL
# The PLL view has no timing checks, so the configuration pins end paths by an output delay on the PLL's own reference.
set_output_delay 0 -clock ref_clk [get_pins {u_pll/EN u_pll/MULT_INT[*] u_pll/MULT_FRAC[*]}]
# LOCK is launched by the PLL's reference clock and enters the core reset and the ring's status only through synchronizers, so it is bounded to one core cycle.
set_max_delay 707.65 -ignore_clock_latency -through [get_pins u_pll/LOCK]
# The reference clock is asynchronous to the clocks that sample LOCK, so it has no hold check.
set_false_path -hold -through [get_pins u_pll/LOCK]
# The PLL takes EN asynchronously to REFCLK. EN may fall at any time, which stops CLKOUT and clears LOCK. It is bounded to one ring cycle.
set_max_delay 10000 -ignore_clock_latency -through [get_pins u_pll/EN]
# The PLL takes EN asynchronously to REFCLK, so it has no hold check.
set_false_path -hold -through [get_pins u_pll/EN]
# The PLL multiplier is static while the PLL is locked, because PLL_MULT writes are refused while EN is 1. It is bounded to one ring cycle.
set_max_delay 10000 -ignore_clock_latency -through [get_pins {u_pll/MULT_INT[*] u_pll/MULT_FRAC[*]}]
# The PLL multiplier is static while the PLL is locked, so it has no hold check.
set_false_path -hold -through [get_pins {u_pll/MULT_INT[*] u_pll/MULT_FRAC[*]}]

# Ingress FIFO crossings
# The Gray write pointer, the FIFO words and the reset hand-over enter clk_core through synchronizers. Bound them to the shorter period.
set_max_delay 707.65 -ignore_clock_latency -from [get_clocks s_axis_aclk] -to [get_clocks clk_core]
# The clocks are asynchronous, so this crossing has no hold check.
set_false_path -hold -from [get_clocks s_axis_aclk] -to [get_clocks clk_core]
# The Gray read pointer and the reset hand-over return to s_axis_aclk through synchronizers. Bound them to the shorter period.
set_max_delay 707.65 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks s_axis_aclk]
# The clocks are asynchronous, so this crossing has no hold check.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks s_axis_aclk]

# Egress FIFO crossings
# The Gray write pointer, the FIFO words and the reset hand-over enter m_axis_aclk through synchronizers. Bound them to the shorter period.
set_max_delay 707.65 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks m_axis_aclk]
# The clocks are asynchronous, so this crossing has no hold check.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks m_axis_aclk]
# The Gray read pointer and the reset hand-over return to clk_core through synchronizers. Bound them to the shorter period.
set_max_delay 707.65 -ignore_clock_latency -from [get_clocks m_axis_aclk] -to [get_clocks clk_core]
# The clocks are asynchronous, so this crossing has no hold check.
set_false_path -hold -from [get_clocks m_axis_aclk] -to [get_clocks clk_core]

# Register ring crossings
# The request and the words it holds enter clk_core through the handshake's synchronizer. Bound them to the shorter period.
set_max_delay 707.65 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk_core]
# The clocks are asynchronous, so this crossing has no hold check.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk_core]
# The acknowledge, the read data and the core status return to ring_clk through synchronizers. Bound them to the shorter period.
set_max_delay 707.65 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks ring_clk]
# The clocks are asynchronous, so this crossing has no hold check.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks ring_clk]
