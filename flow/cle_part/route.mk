# Partition cle_part after placement

# Clock tree
# The tree runs from the clock pin at the northeast corner on M4 and M5, with
# SLVT buffers up to BUFx16f, which keep the insertion delay inside the
# partition's share. The SRAMs join the tree after it is built, each on a
# leaf buffer of its own.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} -root_buf BUFx16f_ASAP7_75t_SL $(PNR_CTS_ARGS)
export CTS_DETACHED_PINS = fakeram_256x128/clk
export CTS_MACRO_BUFFER = BUFx8_ASAP7_75t_SL
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl

# Routing
# Signals stay on M2 to M5, the partition's own layers. The routed repair keeps the hold margin, which the flow withholds from that
# step, aims 10 ps past setup and at half the slew limit, for what sign-off's
# extraction may add.
export POST_DETAIL_ROUTE_TCL = $(PNR_ROUTE_REPAIR)
export ROUTE_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export ROUTE_SETUP_MARGIN = 10
export ROUTE_SLEW_AIM = 160
