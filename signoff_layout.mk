# Final layout and IR checks

.PHONY: layout-check ir-sum

# Layout limits on both final DEFs
LAYOUT_PART_DEF ?= $(PART_RESULTS)/6_final.def
LAYOUT_TOP_DEF ?= $(TOP_RESULTS)/6_final.def
LAYOUT_PART_NETLIST ?= $(PART_DIR)/synth/cle_part.v
LAYOUT_CHECK = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_PART_DEF=$(LAYOUT_PART_DEF) LAYOUT_TOP_DEF=$(LAYOUT_TOP_DEF) \
  LAYOUT_PART_NETLIST=$(LAYOUT_PART_NETLIST) LAYOUT_PART_LEFS="$(PLATFORM_DIR)/lef/fakeram_256x128.lef" \
  LAYOUT_TOP_LEFS="$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PART_VIEWS)/cle_part.lef $(abspath $(PLL_LEF))" \
  $(VIEWER_EXE) -exit -no_splash -no_init scripts/check_layout.tcl

layout-check:
	$(LAYOUT_CHECK)

# Static IR of both levels, from the sign-off runs
IR_PART_DIR ?= $(BUILD)/signoff/cle_part
IR_TOP_DIR ?= $(BUILD)/signoff/cle_top

ir-sum:
	$(PYTHON) scripts/ir_sum.py --part $(IR_PART_DIR) --top $(IR_TOP_DIR) \
	  --part-def $(LAYOUT_PART_DEF) --top-def $(LAYOUT_TOP_DEF)
