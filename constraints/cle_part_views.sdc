# cle_part timing views

set_units -time ps -capacitance fF

# Clock
create_clock -name clk_core -period 707.65 [get_ports clk_core]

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
# The chunk-buffer and tap-profile macros have only a typical view, so their delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Loads
set_load 10 [all_outputs]
