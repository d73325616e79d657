# Partition cle_part

export DESIGN_NAME = cle_part
export DESIGN_NICKNAME = cle_part
export PLATFORM = asap7
export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Netlist and libraries
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Corners
# Every stage times and repairs setup at the slow corner and hold at both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 10

# Outline
# The die is snapped to whole sites and rows. Mirrored copies land on the top's
# M4 and M5 tracks (0.048 um) only if twice a side, less one track, is a whole
# number of tracks, so the width is 0.054 um times 4k + 2 and the height
# 0.27 um times 4k + 2.
export PART_WIDTH ?= 170.532
export PART_HEIGHT ?= 177.66
export PART_CORE_MARGIN ?= 1.08
export DIE_AREA = 0 0 $(PART_WIDTH) $(PART_HEIGHT)
export CORE_AREA = $(PART_CORE_MARGIN) $(PART_CORE_MARGIN) \
  $(shell echo "$(PART_WIDTH) - $(PART_CORE_MARGIN)" | bc) \
  $(shell echo "$(PART_HEIGHT) - $(PART_CORE_MARGIN)" | bc)

# Floorplan
# The core holds the synthesized cells, with their scan flops, and the four
# SRAMs at 63%; placement may add up to ten points more.
export PART_UTILIZATION = 63
export PART_UTILIZATION_GROWTH = 10
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan_part.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export PART_SRAM_WEST_CHANNEL ?= 16
export PART_SRAM_PAIR_CHANNEL ?= 28
export PART_SRAM_SOUTH_CHANNEL ?= 2.16
export PART_PIN_CORNER_GAP ?= 2.0
export PART_PIN_SPAN ?= 60
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn_part.tcl
export PART_M5_STRAP_WIDTH ?= 0.12
export PART_M5_STRAP_PITCH ?= 5.4

# Placement
export SLVT_LIMIT = 32
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAIN_MAP = clk_core:0:4
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_R
export SCAN_ENABLE_FANOUT = 24
export PLACE_DENSITY ?= 0.65
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4
export TNS_END_PERCENT = 100


# Clock tree and routing
include $(FLOW_DIR)/cle_part/route.mk

# Flow checks
# Each stage with a free hook reports its unconstrained endpoints, macros,
# supply pins and unrouted nets for the flow check.
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/report_flow_checks.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/report_flow_checks.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/report_flow_checks.tcl
