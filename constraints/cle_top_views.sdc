# cle_top timing views

set_units -time ps -capacitance fF

# Clocks
# clk_core starts at the PLL output, ahead of the bypass mux that selects scan_clk in shift.
create_clock -name clk_core -period 707.65 [get_pins u_pll/CLKOUT]
create_clock -name s_axis_aclk -period 1017.25 [get_ports s_axis_aclk]
create_clock -name m_axis_aclk -period 1017.25 [get_ports m_axis_aclk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_clock -name ref_clk -period 8138 [get_ports ref_clk]

# Test control
# Hold the four clock muxes on their functional inputs, so that the views carry the functional clock paths.
set_case_analysis 0 [get_ports scan_mode]

# Clock tree
# Propagate the clocks once the tree is built, so that the views carry its insertion delay.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The sequence-store and covariance macros have only a typical view, so their delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]

# Loads
set_load 10 [all_outputs]
