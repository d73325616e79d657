# Top synthesis for an ECO

source constraints/cle_top_func.sdc

# Build the register read path 170 ps shorter than the period
# The ECO's cones go into the gaps of a finished layout, away from the
# timing-driven placement and repair that the released top had. Only this
# path of the ECO is in clk_core and reaches registers that the layout times
# against the whole period.
set_max_delay 537 -to [get_cells -hierarchical {u_regs.acc_rdata* u_regs.acc_status*}]
