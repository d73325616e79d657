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


# Spare cells
# Clusters for metal-only fixes, on a diamond lattice whose points stand 22 um
# apart. Clusters are added where a flop lies beyond 27 um of a whole cluster,
# which leaves 3 um for flops that move after global placement, or where it
# has fewer than 48 spare gates and 4 spare flops of its clock within 60 um.
export SPARE_PREFIX = spare_
# At least 1% of the 72,701 cells at synthesis
export SPARE_MIN_CELLS = 728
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
include $(FLOW_DIR)/cle_part/route.mk

# Flow checks
# Each stage with a free hook reports its unconstrained endpoints, macros,
# supply pins and unrouted nets for the flow check.
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/report_flow_checks.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/report_flow_checks.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/report_flow_checks.tcl
