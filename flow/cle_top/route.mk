# Top level cle_top after placement

# Clock tree
# The tree balances the top's registers against the partitions' insertion
# delay, which their views give at each clock pin. The SRAMs join the tree
# after it is built, each on a leaf buffer of its own.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} -root_buf BUFx16f_ASAP7_75t_SL $(PNR_CTS_ARGS)
export CTS_DETACHED_PINS = fakeram_256x128/clk fakeram7_256x256/clk
export CTS_MACRO_BUFFER = BUFx8_ASAP7_75t_SL
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl

# Routing
# Signals use M2 to M7 and the supply M8 and M9. The routed repair is left out
# here: on the top it stopped with an internal error in its first extraction.

# Final report and GDS
# PART_GDS comes from the Makefile.
# The GDS takes in the routed partition's. The PLL is a black box with no GDS
# of its own, like the fakeram macros.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report_top.tcl
export ADDITIONAL_GDS = $(PART_GDS)
export GDS_ALLOW_EMPTY = fakeram.*|cle_pll
