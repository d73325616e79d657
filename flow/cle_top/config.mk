# Top level cle_top

export DESIGN_NAME = cle_top
export DESIGN_NICKNAME = cle_top
export PLATFORM = asap7
export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Netlist and libraries
# PART_VIEWS, PLL_LEF, PLL_LIB and PLL_LIB_FAST come from the Makefile.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
  $(PART_VIEWS)/cle_part.lef $(PLL_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
  $(PART_VIEWS)/cle_part_ss.lib $(PLL_LIB)

# Corners
# Every stage times and repairs setup at the slow corner and hold at both, with
# the partition's and the PLL's view of each corner.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PART_VIEWS)/cle_part_ff.lib $(PLL_LIB_FAST)
export HOLD_SLACK_MARGIN = 10

# Outline
# A W x H rectangle with W = 1.6 H, less its northeast corner of 0.4 W x 0.45 H.
export TOP_HEIGHT ?= 368
export TOP_CORE_MARGIN ?= 0
top_width := $(shell echo "1.6 * $(TOP_HEIGHT)" | bc)
notch_x := $(shell echo "0.6 * $(top_width)" | bc)
notch_y := $(shell echo "0.55 * $(TOP_HEIGHT)" | bc)
inset = $(shell echo "$(1) - $(TOP_CORE_MARGIN)" | bc)
export DIE_AREA = 0 0 $(top_width) 0 $(top_width) $(notch_y) $(notch_x) $(notch_y) \
  $(notch_x) $(TOP_HEIGHT) 0 $(TOP_HEIGHT)
export CORE_AREA = $(TOP_CORE_MARGIN) $(TOP_CORE_MARGIN) $(call inset,$(top_width)) $(TOP_CORE_MARGIN) \
  $(call inset,$(top_width)) $(call inset,$(notch_y)) $(call inset,$(notch_x)) $(call inset,$(notch_y)) \
  $(call inset,$(notch_x)) $(call inset,$(TOP_HEIGHT)) $(TOP_CORE_MARGIN) $(call inset,$(TOP_HEIGHT))

# Floorplan
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan_top.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
# Pins of Release 1.1 and 1.2, kept for every later release of the same interface
export TOP_PIN_TABLE ?= $(FLOW_DIR)/cle_top/pins.txt
export TOP_CHANNEL ?= 12
export TOP_PLL_KEEPOUT ?= 10
export TOP_PLL_BLOCKAGE_INSET ?= 0.3
export TOP_MUX_BOX ?= 6
export TOP_BYPASS_MUX_REACH = 30
export TOP_COVARIANCE_WEST_CHANNEL ?= 18
export TOP_STORE_WEST_CHANNEL ?= 14
export TOP_STORE_PAIR_CHANNEL ?= 20
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn_top.tcl
export POST_PDN_TCL = $(FLOW_DIR)/post_pdn_top.tcl
export TOP_M5_STRAP_PITCH ?= 10.8
export TOP_SRAM_STRAP_GAP ?= 3.0
export TOP_SRAM_STRAP_PITCH ?= 2.7
export TOP_M8_STRAP_WIDTH ?= 1.6
export TOP_M8_STRAP_PITCH ?= 12.8
export TOP_M9_STRAP_WIDTH ?= 1.6
export TOP_M9_STRAP_PITCH ?= 6.4
# Partition feed
# Over each partition an M8 strap stands between each regular pair, except
# within 74 um of its trunk edge: in the routed top of Release 1.0 the top's
# M6 wires over the partitions lay within 74 um of that edge (P0) and 58 um
# (P2). Each crossing takes two stacks 1.024 um apart, whose M6 pads leave
# 0.446 um between them inside the 1.6 um strap.
export TOP_PART_M8_CLEAR ?= 74
export TOP_PART_STACK_SPLIT ?= 0.512
export TOP_PART_STACK_CUT_PITCH ?= 0.1
# Bumps of 16 um on a square lattice, VDD and VSS alternating. At 25.5 um
# between neighbours (36 um on each rail) sign-off read 2.62% of drop at the
# notch's south edge, where cells were fed from one side, and 2.0% inside the
# top region. Rows now run along both edges, and the drop grows with the square
# of the spacing, so 1.8% with 15% in hand inside needs at most
# 25.5 * sqrt(1.53 / 2.0) = 22.3 um, taken down to 21 um.
export TOP_BUMP_SIZE ?= 16
export TOP_BUMP_SPACING ?= 21
export TOP_BUMP_EDGE ?= 1

# Placement
export SLVT_LIMIT = 32
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAIN_MAP = clk_core:16:1 s_axis_aclk:17:1 m_axis_aclk:18:1 ring_clk:19:1
# Chains 17 to 19 carry clk_core flops after their own, so that each of the
# four chains holds the mean length. A lockup latch of the source clock joins
# the two clock trees, whose skews differ in shift.
export SCAN_CHAIN_SHARED = clk_core
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_R
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_R
export SCAN_ENABLE_FANOUT = 24
export SCAN_ENABLE_KEEP = 1
export PLACE_DENSITY ?= 0.60
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export TNS_END_PERCENT = 100

# Spare cells
# Clusters for metal-only fixes, on a diamond lattice whose points stand 22 um
# apart. Clusters are added where a flop lies beyond 27 um of a whole cluster,
# which leaves 3 um for flops that move after global placement, or where it
# has fewer than 48 spare gates and 4 spare flops of its clock within 60 um.
export SPARE_PREFIX = spare_
# At least 1% of the 47,982 cells at synthesis
export SPARE_MIN_CELLS = 480
export SPARE_REACH = 30
export SPARE_MARGIN = 3
export SPARE_PITCH = 22
export SPARE_NEAR = 60
export SPARE_NEAR_GATES = 48
export SPARE_NEAR_FLOPS = 4
export SPARE_MAX_ADDED = 60
export SPARE_CELL_SUFFIX = _ASAP7_75t_R
export SPARE_MIX = NAND2x1:3 NOR2x1:3 NAND3x1:2 NOR3x1:2 AOI21x1:2 OAI21x1:2 AOI22x1:1 OAI22x1:1 XOR2x1:1 XNOR2x1:1 AO22x1:1 INVx1:2 INVx3:1 BUFx2:1 BUFx4:1
export SPARE_FLOP = SDFHx1:2
# A flop with an asynchronous reset, where the region's flops have one
export SPARE_RESET_MASTERS = DFFASR*
export SPARE_RESET_FLOP = DFFASRHQNx1:1
export SPARE_HIGH_PINS = SETN RESETN
export SPARE_TIE_CELL = TIELOx1
export SPARE_TIE_HIGH_CELL = TIEHIx1
export SPARE_TIE_FANOUT = 16
export SPARE_FLOP_MASTERS = SDF* DFF*
export SPARE_FLOP_CLOCK_PIN = CLK
export SPARE_CLOCK_GATES = ICG*
export SPARE_CLOCK_GATE_PIN = CLK

# Clock tree and routing
include $(FLOW_DIR)/cle_top/route.mk

# Flow checks
# Each stage with a free hook reports its unconstrained endpoints, macros,
# supply pins and unrouted nets for the flow check.
export PORT_BUFFER = BUFx3_ASAP7_75t_SL
export PRE_RESIZE_TCL = $(FLOW_DIR)/keep_port_buffers.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/keep_port_buffers.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/report_flow_checks.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/report_flow_checks.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/report_flow_checks.tcl
