# Functional ECO on the released top

# An ECO is named on make's command line (make eco ECO_NAME=eco2). Its RTL and
# test changes are the patches in eco/ECO_NAME/, applied to a copy of the
# checkout, so that the released sources still rebuild the released databases.
# The layout starts from the released routed top, and sign-off reads
# signoff/cle_top_ECO_NAME.toml.
# An ECO on an earlier ECO's routed top names that ECO in eco/ECO_NAME/base. Its
# copy then takes the earlier ECO's patches first, and its layout starts from
# the earlier ECO's final database, which make builds with ECO_NAME set to it.
# The ECO that the current release carries, ECO 3 on ECO 2 (runs/eco3.rst)
ECO_NAME ?= eco3
ECO_BASE := $(strip $(if $(ECO_NAME),$(shell cat eco/$(ECO_NAME)/base 2>/dev/null)))
ECO_BUILD := $(abspath $(BUILD))/$(ECO_NAME)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(if $(ECO_BASE),$(sort $(wildcard eco/$(ECO_BASE)/*.patch))) $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_SYNTH_DIR := $(FLOW_BUILD)/cle_top_$(ECO_NAME)/synth
ECO_RESULTS := $(TOP_DIR)/results/asap7/cle_top/$(ECO_NAME)
ECO_LOGS := $(TOP_DIR)/logs/asap7/cle_top/$(ECO_NAME)
ECO_REPORTS := $(TOP_DIR)/reports/asap7/cle_top/$(ECO_NAME)
ECO_PATCHED_FILES = $(shell cat $(ECO_PATCHES) /dev/null | sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' | sort -u)

# Stop an ECO target that has no ECO to work on
ECO_TARGETS := eco-src synth-eco eco-plan eco-edit eco-repair eco-metal eco-gds eco eco-design equiv-eco signoff-eco \
  function-eco eco-unit-test
ifneq ($(filter $(ECO_TARGETS) eco-%,$(MAKECMDGOALS)),)
ifeq ($(ECO_NAME),)
$(error eco: name the ECO, as in make eco ECO_NAME=eco2)
endif
ifeq ($(ECO_PATCHES),)
$(error eco: eco/$(ECO_NAME)/ holds no patch)
endif
endif

.PHONY: eco-src synth-eco eco-plan eco-edit eco-repair eco-metal eco-gds eco

# Patched copy of the checkout
eco-src: $(ECO_SRC)/.patched

$(ECO_SRC)/.patched: $(call content,$(ECO_PATCHES) $(wildcard $(ECO_PATCHED_FILES)))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	git ls-files -z | xargs -0 cp --parents -t $(ECO_SRC)
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 --batch --forward -d $(ECO_SRC) < $$patch || exit 1; \
	done
	cat $(ECO_PATCHES) | sha256sum > $@

# Synthesis of the patched top, as the released top was synthesized
# It follows the patched RTL's content alone, so that a change of the bench's
# patch leaves it as it is.
ECO_RTL_FILES = $(patsubst %,$(ECO_SRC)/%,$(RTL_FILES))

$(ECO_RTL_FILES): $(ECO_SRC)/.patched
	test -e $@

synth-eco: $(ECO_SYNTH_DIR)/cle_top.v

# An ECO may tighten the paths that it changes in constraints/cle_top_ECO_NAME_synth.sdc.
ECO_SYNTH_SDC ?= $(firstword $(wildcard constraints/cle_top_$(ECO_NAME)_synth.sdc) $(TOP_SDC))

$(ECO_SYNTH_DIR)/cle_top.v: $(call content,$(ECO_RTL_FILES) $(ECO_SYNTH_SDC) $(TOP_SDC) $(SYNTH_SCRIPT) \
    $(TOP_SYNTH_PART_LIB))
	mkdir -p $(@D)
	DESIGN_NAME=cle_top SYNTH_OUT_DIR=$(@D) NUM_CORES=$(NUM_CORES) \
	SYNTH_LIB_FILES="$(call corner_libs,SS)" \
	SYNTH_MACRO_LIB_FILES="$(SRAM_LIBS) $(call pll_lib,ss) $(TOP_SYNTH_PART_LIB)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_INCLUDE_DIRS="$(ECO_SRC)/rtl" SYNTH_PARAMETERS="" \
	SYNTH_BLACKBOXES="cle_part cle_pll" SYNTH_SOURCES="$(ECO_RTL_FILES) $(PLL_STUB)" SDC_FILE=$(ECO_SYNTH_SDC) \
	SYNTH_SDC_DIRS="$(SDC_HELPERS) constraints" SYNTH_KEEP_CELLS="*clock_mux.u_* *u_icg*" \
	$(SYNTH_CMD) 2>&1 | tee $(@D)/synth.log; test $${PIPESTATUS[0]} -eq 0

# The plan: cones of the inputs that the patch changes, and the new flops
ECO_LEFS = $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
  $(PART_VIEWS)/cle_part.lef $(abspath $(PLL_LEF))

# An ECO on a base ECO is compared with the base ECO's patched synthesis.
ECO_PLAN_START := $(if $(ECO_BASE),$(FLOW_BUILD)/cle_top_$(ECO_BASE)/synth/cle_top.v,$(TOP_DIR)/synth/cle_top.v)

eco-plan: $(ECO_BUILD)/plan.tcl

ifneq ($(ECO_BASE),)
$(ECO_PLAN_START): eco-base-synth
	test -s $@

.PHONY: eco-base-synth
eco-base-synth:
	$(MAKE) --no-print-directory synth-eco ECO_NAME=$(ECO_BASE)
endif

$(ECO_BUILD)/plan.tcl: $(call content,$(ECO_SYNTH_DIR)/cle_top.v $(ECO_PLAN_START) scripts/eco_plan.py)
	mkdir -p $(@D)
	$(PYTHON) scripts/eco_plan.py --released $(ECO_PLAN_START) --patched $(ECO_SYNTH_DIR)/cle_top.v \
	  $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --liberty ,$(call corner_libs,SS)) --work $(ECO_BUILD)/sweep --prefix $(ECO_NAME)_ \
	  --out $@ 2>&1 | tee $(ECO_BUILD)/plan.log; test $${PIPESTATUS[0]} -eq 0

# Stages on the released routed top, a database saved after each
ECO_ENV = ECO_PLAN=$(ECO_BUILD)/plan.tcl ECO_PREFIX=$(ECO_NAME)_ SCAN_CHAIN_MAP="$(shell sed -n 's/^export SCAN_CHAIN_MAP = //p' flow/cle_top/config.mk)" \
  ECO_FILL_WINDOW=15 ECO_PADDING=4 ECO_MAX_DISPLACEMENT="40 20" ECO_LAYER_ADJUSTMENT=0.25 ECO_REPORTS=$(ECO_REPORTS) \
  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4

# A metal-only ECO names its connections in eco/ECO_NAME/connections.tsv and
# the released routed DEF's checksum in eco/ECO_NAME/start.sha256. It starts
# from the released top's final database and only reconnects spare cells.
ECO_CONNECTIONS := $(wildcard eco/$(ECO_NAME)/connections.tsv)

# The start: the flow's routed top, or the base ECO's final top
ECO_START := $(if $(ECO_BASE),$(TOP_DIR)/results/asap7/cle_top/$(ECO_BASE),$(TOP_RESULTS))

ifneq ($(ECO_BASE),)
.PHONY: eco-base
eco-base:
	$(MAKE) --no-print-directory eco ECO_NAME=$(ECO_BASE)

$(ECO_START)/6_final.gds: eco-base
	test -s $@
endif

ifneq ($(ECO_CONNECTIONS),)
ECO_START_SUM := eco/$(ECO_NAME)/start.sha256
ECO_METAL_ENV = ECO_DB_IN=$(ECO_START)/6_final.odb ECO_START_DEF=$(ECO_START)/6_final.def \
  ECO_START_SUM=$(ECO_START_SUM) ECO_CONNECTIONS=$(ECO_CONNECTIONS) ECO_WORK=$(ECO_BUILD) \
  ECO_PREFIX=$(ECO_NAME)_ SPARE_PREFIX=spare_ ECO_LAYER_ADJUSTMENT=0.25 ECO_REPORTS=$(ECO_REPORTS) \
  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4

# Check the start, then reconnect and route in a session of its own
eco-metal: $(ECO_RESULTS)/5_route.odb

$(ECO_RESULTS)/5_route.odb: $(call content,$(ECO_START)/6_final.gds $(ECO_CONNECTIONS) $(ECO_START_SUM) \
    flow/eco_start.tcl flow/eco_metal.tcl eco.mk)
	mkdir -p $(@D) $(ECO_LOGS) $(ECO_REPORTS) $(ECO_BUILD)
	$(ECO_METAL_ENV) $(PNR_CMD) -threads $(NUM_CORES) flow/eco_start.tcl 2>&1 | tee $(ECO_LOGS)/5_0_start.log; \
	  test $${PIPESTATUS[0]} -eq 0
	$(ECO_METAL_ENV) ECO_DB_OUT=$@ $(PNR_CMD) -threads $(NUM_CORES) flow/eco_metal.tcl 2>&1 | tee $(ECO_LOGS)/5_1_metal.log; \
	  test $${PIPESTATUS[0]} -eq 0
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
else
# The stages' settings are in this file, so each stage follows its content too.
# The edit and the incremental routing share one session, so that global
# routing sees every change.
# The released GDS's content stands for the released database written with it.
eco-edit: $(ECO_RESULTS)/5_2_route.odb

$(ECO_RESULTS)/5_2_route.odb: $(call content,$(TOP_RESULTS)/6_final.gds $(ECO_BUILD)/plan.tcl flow/eco_edit.tcl eco.mk)
	mkdir -p $(@D) $(ECO_LOGS) $(ECO_REPORTS)
	$(ECO_ENV) ECO_DB_IN=$(TOP_RESULTS)/6_final.odb ECO_DB_OUT=$(ECO_RESULTS)/5_1_edit.odb ECO_ROUTE_DB_OUT=$@ \
	  $(PNR_CMD) -threads $(NUM_CORES) flow/eco_edit.tcl 2>&1 | tee $(ECO_LOGS)/5_1_edit.log; test $${PIPESTATUS[0]} -eq 0

# Repair of what the change touched, and fill, on the flow's routed repair
# Its margins are the released top's sign-off slack, 25.4 ps setup at SS and
# 11.8 ps hold at FF, with a few picoseconds over, so that the ECO's paths,
# and the released paths whose nets it loads, keep the release's margins.
ECO_SETUP_MARGIN ?= 30
ECO_HOLD_MARGIN ?= 15
eco-repair: $(ECO_RESULTS)/5_route.odb

$(ECO_RESULTS)/5_route.odb: $(call content,$(ECO_RESULTS)/5_2_route.odb flow/eco_repair.tcl $(PNR_ROUTE_REPAIR) \
    flow/held_ports.tcl $(TOP_SHIFT_SDC) eco.mk)
	$(TOP_ECO) $(ECO_ENV) ROUTE_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ROUTE_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_DB_IN=$(ECO_RESULTS)/5_2_route.odb ECO_DB_OUT=$@ $(PNR_CMD) -threads $(NUM_CORES) flow/eco_repair.tcl 2>&1 \
	  | tee $(ECO_LOGS)/5_3_repair.log; test $${PIPESTATUS[0]} -eq 0
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc

endif

# The flow's own final stages: report, netlist, parasitics and the merged GDS
ORFS_ECO = $(ORFS_TOP) FLOW_VARIANT=$(ECO_NAME)

eco-gds: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(call content,$(ECO_RESULTS)/5_route.odb flow/final_report_top.tcl $(PART_RESULTS)/6_final.gds)
	rm -f $(addprefix $(ECO_RESULTS)/,$(FINISH_OUT))
	$(ORFS_ECO) do-finish
	$(ORFS_ECO) do-gds

eco: $(ECO_RESULTS)/6_final.gds

# Design description of the patched copy, for the ECO's sign-off
eco-design: $(ECO_BUILD)/cle_top.json

$(ECO_BUILD)/cle_top.json: $(call content,designs/cle_top.json $(ECO_SRC)/.patched scripts/eco_design.py)
	$(PYTHON) scripts/eco_design.py --design designs/cle_top.json --copy $(BUILD)/$(ECO_NAME)/src --patched $(ECO_PATCHED_FILES) --out $@

# Equivalence of the ECO's routed netlist with the patched RTL
EQ_ECO_DB ?= $(call last_database,$(ECO_RESULTS))
EQ_ECO_NETLIST ?= $(EQ_BUILD)/cle_top_$(ECO_NAME)/cle_top.layout.v

.PHONY: equiv-eco
# The patched copy's synthesis is built first, because its stages guide the
# proof; without them the proof of the top ran past ten minutes in CI.
equiv-eco: $(EQ_ECO_NETLIST) $(ECO_SYNTH_DIR)/cle_top.v
	$(call eq_prove,$(EQ_BUILD)/cle_top_$(ECO_NAME),cle_top,$(EQ_ECO_NETLIST),\
	  $(call corner_libs,SS) $(SRAM_LIBS),--blackbox cle_part --blackbox cle_pll -I $(ECO_SRC)/rtl,\
	  $(ECO_RTL_FILES) $(PLL_STUB),$(EQ_TOP_CLOCKS),$(EQ_CONSTANTS),$(EQ_REMOVED_PORTS),$(ECO_SYNTH_DIR)/stages)

# A metal-only ECO that uses spare flops names, in eco/ECO_NAME/registers.tsv,
# the register of the patched synthesis that each one implements. The copy
# for the proof takes those names, so that the proof pairs each spare with
# its register rather than search the whole top for a partner.
ECO_REGISTERS := $(wildcard eco/$(ECO_NAME)/registers.tsv)

$(EQ_ECO_NETLIST): $(call content,$(EQ_ECO_DB) scripts/write_netlist.tcl $(ECO_REGISTERS) scripts/rename_registers.py)
	mkdir -p $(@D)
	$(call eq_netlist,$(EQ_ECO_DB),$@)
	$(if $(ECO_REGISTERS),$(PYTHON) scripts/rename_registers.py --map $(ECO_REGISTERS) $@)

# Sign-off of the ECO's top, into sign-off's own folder for it
.PHONY: signoff-eco function-eco
signoff-eco: $(ECO_BUILD)/cle_top.json $(ECO_SYNTH_DIR)/cle_top.v
	mkdir -p $(BUILD)/checks
	$(call signoff_level,cle_top_$(ECO_NAME))

# The patched bench and design through sign-off, for CI
function-eco: $(ECO_BUILD)/cle_top.json
	signoff run signoff/cle_top_$(ECO_NAME).toml --only lock,design,bench -j 4 --out $(BUILD)/signoff/ci-eco

# A metal-only ECO keeps the released chains, so their lengths come from the
# released top's stitch, with one more flop for each spare flop whose SI it
# connects
ECO_STITCH_LOG = $(if $(ECO_CONNECTIONS),$(TOP_DIR)/logs/asap7/cle_top/base/3_1_place_gp_skip_io.log,$(ECO_LOGS)/5_1_edit.log)
ECO_SPLICED = $(if $(ECO_CONNECTIONS),$(shell awk -F'\t' '$$1 ~ /^spare_.*_flop_/ && $$2 == "SI" {print $$1}' $(ECO_CONNECTIONS)))

# The project's own checks on the ECO's top, each in a make of its own with
# the ECO's netlist, layout, parasitics, chain lengths and patched RTL
ECO_CHECKS := flat-timing insertion-delay layout-check ir-sum scan-shift x-check
ECO_CHECK_VARS = CHECKS_DIR=$(BUILD)/checks/$(ECO_NAME) CHECKS_BUILD=$(abspath $(BUILD))/checks/$(ECO_NAME) \
  TOP_SPEF_DIR=$(BUILD)/signoff/cle_top_$(ECO_NAME)/parasitics FLAT_TOP_NETLIST=$(ECO_RESULTS)/6_final.v \
  LAYOUT_TOP_DEF=$(ECO_RESULTS)/6_final.def IR_TOP_DIR=$(BUILD)/signoff/cle_top_$(ECO_NAME) \
  TOP_NETLIST=$(ECO_RESULTS)/6_final.v TOP_STITCH_LOG=$(ECO_STITCH_LOG) SCAN_SPLICED="$(ECO_SPLICED)" \
  RTL_FILES="$(ECO_RTL_FILES)" \
  XPROP_BENCH=$(ECO_SRC)/tests/xprop/cle_xprop_tb.sv

.PHONY: $(addprefix eco-,$(ECO_CHECKS))
$(addprefix eco-,$(ECO_CHECKS)): eco-%:
	mkdir -p $(BUILD)/checks/$(ECO_NAME)
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) $*

# The patched unit benches, in the copy
.PHONY: eco-unit-test
eco-unit-test: $(ECO_SRC)/.patched
	$(MAKE) --no-print-directory -C $(ECO_SRC) BUILD=$(ECO_BUILD)/unit-build unit-test

# Picture of the ECO's top with its own gates and flops marked
# The plan's new flops keep their RTL names, so an ECO lists them in ECO_MARKED.
# A metal-only ECO marks the spare cells that it connects.
ECO_MARKED ?= $(if $(ECO_CONNECTIONS),$(sort $(shell awk -F'\t' '/^spare_/ {print $$1}' $(ECO_CONNECTIONS))),$(ECO_NAME)_*)

runs/cle_top_$(ECO_NAME)_route.png: $(call content,$(FLOW_BUILD)/cle_top_$(ECO_NAME)_route.png)
	magick $(FLOW_BUILD)/cle_top_$(ECO_NAME)_route.png -resize 640x640 -colors 32 -strip $@

$(FLOW_BUILD)/cle_top_$(ECO_NAME)_route.png: $(call content,$(ECO_RESULTS)/6_final.gds flow/picture.tcl)
	PICTURE_DEF=$(ECO_RESULTS)/6_final.def PICTURE_PNG=$@ PICTURE_WIDTH=3600 PICTURE_HIGHLIGHT="$(ECO_MARKED)" \
	PICTURE_LEFS="$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PART_VIEWS)/cle_part.lef $(abspath $(PLL_LEF))" \
	PLATFORM_DIR=$(PLATFORM_DIR) $(VIEWER_CMD) flow/picture.tcl

# A window round the changed cells, for a metal-only ECO, in um as x0 y0 x1
# y1: eco/ECO_NAME/picture_area where it exists, else ECO 2's (cluster 11
# and the ring node's load enable)
ECO_PICTURE_AREA ?= $(or $(strip $(shell cat eco/$(ECO_NAME)/picture_area 2>/dev/null)),380 60 420 100)

runs/cle_top_$(ECO_NAME)_detail.png: $(call content,$(FLOW_BUILD)/cle_top_$(ECO_NAME)_detail.png)
	magick $(FLOW_BUILD)/cle_top_$(ECO_NAME)_detail.png -resize 640x640 -colors 32 -strip $@

$(FLOW_BUILD)/cle_top_$(ECO_NAME)_detail.png: $(call content,$(ECO_RESULTS)/6_final.gds flow/picture.tcl)
	PICTURE_DEF=$(ECO_RESULTS)/6_final.def PICTURE_PNG=$@ PICTURE_WIDTH=1600 PICTURE_HIGHLIGHT="$(ECO_MARKED)" \
	PICTURE_AREA="$(ECO_PICTURE_AREA)" \
	PICTURE_LEFS="$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PART_VIEWS)/cle_part.lef $(abspath $(PLL_LEF))" \
	PLATFORM_DIR=$(PLATFORM_DIR) $(VIEWER_CMD) flow/picture.tcl
