# Final layout and IR checks

.PHONY: layout-check ir-sum spare-check spare-check-selftest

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

# Spare clusters of both routed levels against their plan
SPARE_CHECK = PLATFORM_DIR=$(PLATFORM_DIR) $(VIEWER_EXE) -exit -no_splash -no_init scripts/check_spares.tcl
SPARE_PART_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SPARE_TOP_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
  $(PART_VIEWS)/cle_part.lef $(abspath $(PLL_LEF))

spare-check:
	CHECK_LEVEL=cle_part CHECK_DEF=$(LAYOUT_PART_DEF) CHECK_CONFIG=flow/cle_part/config.mk \
	  CHECK_LEFS="$(SPARE_PART_LEFS)" $(SPARE_CHECK)
	CHECK_LEVEL=cle_top CHECK_DEF=$(LAYOUT_TOP_DEF) CHECK_CONFIG=flow/cle_top/config.mk \
	  CHECK_LEFS="$(SPARE_TOP_LEFS)" $(SPARE_CHECK)

# The spare check must pass on the placed top, and fail on a copy without the
# cluster that is the only one within reach of the most flops
SPARE_SELFTEST := $(FLOW_BUILD)/spare_selftest
spare-check-selftest: $(TOP_RESULTS)/3_place.def
	mkdir -p $(SPARE_SELFTEST)
	CHECK_LEVEL=cle_top CHECK_DEF=$(TOP_RESULTS)/3_place.def CHECK_CONFIG=flow/cle_top/config.mk \
	  CHECK_LEFS="$(SPARE_TOP_LEFS)" $(SPARE_CHECK) > $(SPARE_SELFTEST)/unchanged.log 2>&1 || \
	  { tail -n 20 $(SPARE_SELFTEST)/unchanged.log; echo "spare-check-selftest: the unchanged top fails"; exit 1; }
	CHECK_DEF=$(TOP_RESULTS)/3_place.def CHECK_LEFS="$(SPARE_TOP_LEFS)" BAD_DEF=$(SPARE_SELFTEST)/one_cluster_less.def \
	  SPARE_PREFIX=$(call spare_setting,cle_top,SPARE_PREFIX) SPARE_REACH=$(call spare_setting,cle_top,SPARE_REACH) \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(VIEWER_EXE) -exit -no_splash -no_init scripts/drop_spare_cluster.tcl
	@CHECK_LEVEL=cle_top CHECK_DEF=$(SPARE_SELFTEST)/one_cluster_less.def CHECK_CONFIG=flow/cle_top/config.mk \
	  CHECK_LEFS="$(SPARE_TOP_LEFS)" $(SPARE_CHECK) > $(SPARE_SELFTEST)/one_cluster_less.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) (count|distance):' $(SPARE_SELFTEST)/one_cluster_less.log | cut -c1-200; \
	  if [ $$status -eq 0 ] || ! grep -q '^FAIL distance:' $(SPARE_SELFTEST)/one_cluster_less.log; then \
	    echo "spare-check-selftest: a missing cluster was not caught, see $(SPARE_SELFTEST)/one_cluster_less.log"; exit 1; fi; \
	  echo "spare-check-selftest: the unchanged top passed and the top without one cluster failed the distance check, as they must"

# Static IR of both levels, from the sign-off runs
IR_PART_DIR ?= $(BUILD)/signoff/cle_part
IR_TOP_DIR ?= $(BUILD)/signoff/cle_top

ir-sum:
	$(PYTHON) scripts/ir_sum.py --part $(IR_PART_DIR) --top $(IR_TOP_DIR) \
	  --part-def $(LAYOUT_PART_DEF) --top-def $(LAYOUT_TOP_DEF)
