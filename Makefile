# Shakuhachi-cle build

SHELL := bash
BUILD ?= build
NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

include tools/tools.mk

# Pictures and checks read the placed DEF in OpenROAD
VIEWER_EXE ?= openroad
VIEWER_CMD = QT_QPA_PLATFORM=offscreen $(VIEWER_EXE) -exit -no_splash

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
FLOW_BUILD := $(abspath $(BUILD))/flow

# Content stamps
# A rule lists $(call content,FILES) in place of FILES to be remade when their
# content changes, whatever their dates:
#   $(PART_DIR)/synth/cle_part.v: $(call content,$(RTL_FILES) $(SYNTH_SCRIPT))
# Name a source by its path in the checkout and a built file by the absolute
# path that its rule makes, since the stamp of a built file makes that file
# first. The recipe must name its inputs itself, as $< and $^ give the stamps.
# Each stamp holds the file's SHA-256 and is dated when the content last
# changed. It lies under $(BUILD)/stamps at src/ and the path in the checkout,
# at build/ and the path in the build folder, or at root/ and the absolute path.
# GDS is hashed with its record dates zeroed. A new stamp takes the file's date,
# or for a committed source that the checkout holds unchanged the date of its
# last commit, so that a build folder without stamps reruns nothing for a fresh
# checkout of the sources it was built from.
BUILD_DIR := $(abspath $(BUILD))
STAMPS := $(BUILD)/stamps
content = $(foreach file,$(abspath $(1)),$(STAMPS)/$(call content_name,$(file)).sha)
content_name = $(if $(filter $(BUILD_DIR)/%,$(1)),build/$(patsubst $(BUILD_DIR)/%,%,$(1)),$(if \
  $(filter $(CURDIR)/%,$(1)),src/$(patsubst $(CURDIR)/%,%,$(1)),root$(1)))

# Check every stamp on every run
# The recipes start with + so that make -n and make -q run them too and then read
# the stamps' dates, which move only on a change. Under make -n a built file that
# would be remade is compared as it stands, so the stages after it show only a
# note. A .seen file beside each stamp holds the size, times and inode that the
# file had when last hashed, and the file is read again only when they differ.
DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))
content_check = $(call content_say,$(shell [ -e $(2) ] && [ "$$(stat -L -c '%s %.9Y %.9Z %i' $(1))" = \
  "$$(cat $(basename $(2)).seen)" ] || $(PYTHON) scripts/content_stamp.py $(3) $(1) $(2)),$(.SHELLSTATUS),$(1))
content_say = $(if $(filter 0,$(2)),$(if $(1),$(info $(1))),$(error content: cannot stamp $(3)))

# Keep every file that a stamp names
# Such a file is named in no rule of its own, so make would take it for an
# intermediate file and delete it after the run.
$(if $(filter notintermediate,$(.FEATURES)),,$(error content stamps need GNU make 4.4 or later))
.NOTINTERMEDIATE:
.PRECIOUS: $(STAMPS)/src/%.sha $(STAMPS)/build/%.sha $(STAMPS)/root/%.sha $(STAMPS)/build/%.seen
.PHONY: FORCE

$(STAMPS)/build/%.sha: $(BUILD_DIR)/% FORCE | $(STAMPS)/build/%.seen
	+@$(if $(and $(DRY_RUN),$(if $(wildcard $<),,missing)),$(info content: $< is made above),\
	  $(call content_check,$<,$@,--built))

# Note a built file that make -n would remake, which make sees as newer than its .seen
$(STAMPS)/build/%.seen: $(BUILD_DIR)/%
	+@$(if $(DRY_RUN),$(if $(shell [ -e $@ ] && [ ! $< -nt $@ ] && echo remade),\
	  $(info content: $< is remade above, and the stages after it follow only if its content changes)))

$(STAMPS)/root/%.sha: /% FORCE
	+@$(call content_check,$<,$@)

$(STAMPS)/src/%.sha: % FORCE
	+@$(call content_check,$<,$@)

$(STAMPS)/src/%.sha: FORCE
	@echo "content: $* is missing"; exit 1

# Standard cells of one corner (SS, TT or FF), in all three thresholds
corner_libs = $(foreach vt,R L SL,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
SRAM_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_256x256.lib

# Cells kept out of the netlist
# Flops without a scan twin and latches go, and so do the sizes that crowd pins.
# The scan stitch places its lockup latches itself, marked dont-touch, so no
# repair resizes or removes them.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHL* DLL*
# Layout takes the same list in place of the platform's, which bars the scan
# flops and clock gates that the design needs. It goes on make's command line,
# since the platform's setting would replace one in the level's config.mk.
LAYOUT_DONT_USE := $(DONT_USE)

# Sources
RTL_FILES := $(sort $(wildcard rtl/*.v rtl/*.sv))
PLL_STUB := $(wildcard views/cle_pll.v)

# Functional constraints, with a stand-in under the build folder until the project's own exist
# They may source the sign-off helpers, which synthesis is allowed to read.
SDC_HELPERS := /opt/signoff
level_sdc = $(firstword $(wildcard constraints/$(1)_func.sdc constraints/$(1).sdc) $(FLOW_BUILD)/sdc/$(1).sdc)
PART_SDC := $(call level_sdc,cle_part)
TOP_SDC := $(call level_sdc,cle_top)

# Shift-mode constraints for the hold repair of the routed levels
PART_SHIFT_SDC := constraints/cle_part_shift_repair.sdc
TOP_SHIFT_SDC := constraints/cle_top_shift_repair.sdc

# PLL views, with the same fallback
PLL_LEF := $(firstword $(wildcard views/cle_pll.lef) $(FLOW_BUILD)/views/cle_pll.lef)
pll_lib = $(firstword $(wildcard views/cle_pll_$(1).lib) $(FLOW_BUILD)/views/cle_pll_$(1).lib)

PART_DIR := $(FLOW_BUILD)/cle_part
TOP_DIR := $(FLOW_BUILD)/cle_top
PART_RESULTS := $(PART_DIR)/results/asap7/cle_part/base
TOP_RESULTS := $(TOP_DIR)/results/asap7/cle_top/base
PART_VIEWS := $(PART_DIR)/views
LANES ?= 2

.PHONY: synth-part synth-top place-part place-top views-part floorplan-check floorplan-check-selftest pictures \
  cts-part grt-part route-part gds-part cts-top grt-top route-top gds-top

# Synthesis
synth-part: $(PART_DIR)/synth/cle_part.v
synth-top: $(TOP_DIR)/synth/cle_top.v

$(PART_DIR)/synth/cle_part.v: $(call content,$(RTL_FILES) $(PART_SDC) $(SYNTH_SCRIPT))
	mkdir -p $(@D)
	DESIGN_NAME=cle_part SYNTH_OUT_DIR=$(@D) NUM_CORES=$(NUM_CORES) \
	SYNTH_LIB_FILES="$(call corner_libs,SS)" SYNTH_MACRO_LIB_FILES="$(LIB_DIR)/fakeram_256x128.lib" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_INCLUDE_DIRS="rtl" SYNTH_PARAMETERS="LANES=$(LANES)" \
	SYNTH_BLACKBOXES="" SYNTH_SOURCES="$(RTL_FILES)" SDC_FILE=$(PART_SDC) SYNTH_SDC_DIRS=$(SDC_HELPERS) \
	SYNTH_KEEP_CELLS="*u_icg*" \
	$(SYNTH_CMD) 2>&1 | tee $(@D)/synth.log; test $${PIPESTATUS[0]} -eq 0

# The partition is a black box here, timed by Release 2.0's view of it, so
# that a partition laid out again leaves the top's netlist as released. The
# layout and sign-off of the top take the partition's own views.
TOP_SYNTH_PART_LIB ?= views/release-2.0/cle_part_ss.lib
$(TOP_DIR)/synth/cle_top.v: $(call content,$(RTL_FILES) $(PLL_STUB) $(TOP_SDC) $(SYNTH_SCRIPT) $(TOP_SYNTH_PART_LIB))
	mkdir -p $(@D)
	DESIGN_NAME=cle_top SYNTH_OUT_DIR=$(@D) NUM_CORES=$(NUM_CORES) \
	SYNTH_LIB_FILES="$(call corner_libs,SS)" \
	SYNTH_MACRO_LIB_FILES="$(SRAM_LIBS) $(call pll_lib,ss) $(TOP_SYNTH_PART_LIB)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_INCLUDE_DIRS="rtl" SYNTH_PARAMETERS="" \
	SYNTH_BLACKBOXES="cle_part cle_pll" SYNTH_SOURCES="$(RTL_FILES) $(PLL_STUB)" SDC_FILE=$(TOP_SDC) SYNTH_SDC_DIRS=$(SDC_HELPERS) \
	SYNTH_KEEP_CELLS="*clock_mux.u_* *u_icg*" \
	$(SYNTH_CMD) 2>&1 | tee $(@D)/synth.log; test $${PIPESTATUS[0]} -eq 0

# Layout through placement
ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
  PNR_CTS_ARGS="$(PNR_CTS_ARGS)" PNR_ROUTE_REPAIR=$(PNR_ROUTE_REPAIR)

ORFS_PART = $(ORFS) DESIGN_CONFIG=$(abspath flow/cle_part/config.mk) WORK_HOME=$(PART_DIR) \
  SYNTH_NETLIST_FILES=$(PART_DIR)/synth/cle_part.v SDC_FILE=$(abspath $(PART_SDC)) \
  LEVEL_SDC_FILE=$(abspath $(PART_SDC)) LEVEL_SHIFT_SDC_FILE=$(abspath $(PART_SHIFT_SDC))

ORFS_TOP = $(ORFS) DESIGN_CONFIG=$(abspath flow/cle_top/config.mk) WORK_HOME=$(TOP_DIR) \
  SYNTH_NETLIST_FILES=$(TOP_DIR)/synth/cle_top.v SDC_FILE=$(abspath $(TOP_SDC)) \
  PART_VIEWS=$(PART_VIEWS) PLL_LEF=$(abspath $(PLL_LEF)) PLL_LIB=$(abspath $(call pll_lib,ss)) \
  PLL_LIB_FAST=$(abspath $(call pll_lib,ff)) PART_GDS=$(PART_RESULTS)/6_final.gds \
  LEVEL_SDC_FILE=$(abspath $(TOP_SDC)) LEVEL_SHIFT_SDC_FILE=$(abspath $(TOP_SHIFT_SDC))

# Hand the netlist over as the flow's synthesis result, so that no stage is redone
# The spare clusters are added as a stage of their own after global placement,
# whose database without them stays as 3_3_place_function.odb. Timing is
# repaired once after detailed placement, and the repaired database becomes the
# placement.
define orfs_place
	$(4) clean_synth clean_floorplan clean_place
	mkdir -p $(2)
	cp $(1) $(2)/1_2_yosys.v
	cp $(3) $(2)/1_2_yosys.sdc
	$(4) -o $(2)/1_2_yosys.v -o $(2)/1_2_yosys.sdc $(2)/3_3_place_gp.odb
	mv $(2)/3_3_place_gp.odb $(2)/3_3_place_function.odb
	$(4) run RUN_SCRIPT=$(abspath flow/spare_cells.tcl) RUN_LOG_NAME_STEM=3_3_spares \
	  SPARE_DB_IN=$(2)/3_3_place_function.odb SPARE_DB_OUT=$(2)/3_3_place_gp.odb
	$(4) -o $(2)/1_2_yosys.v -o $(2)/1_2_yosys.sdc place
	$(4) -o $(2)/1_2_yosys.v -o $(2)/1_2_yosys.sdc place_repair_timing
	cp $(2)/3_6_place_repair_timing.odb $(2)/3_place.odb
	ODB_FILE=$(2)/3_place.odb DEF_FILE=$(2)/3_place.def $(PNR_CMD) $(FLOW_HOME)/scripts/write_def.tcl
endef

place-part: $(PART_RESULTS)/3_place.def
place-top: $(TOP_RESULTS)/3_place.def

$(PART_RESULTS)/3_place.def: $(call content,$(PART_DIR)/synth/cle_part.v $(PART_SDC) flow/cle_part/config.mk \
    flow/floorplan_part.tcl flow/pdn_part.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/spare_cells.tcl)
	$(call orfs_place,$(PART_DIR)/synth/cle_part.v,$(PART_RESULTS),$(PART_SDC),$(ORFS_PART))

$(TOP_RESULTS)/3_place.def: $(call content,$(TOP_DIR)/synth/cle_top.v $(TOP_SDC) flow/cle_top/config.mk \
    flow/floorplan_top.tcl flow/pdn_top.tcl flow/post_pdn_top.tcl flow/pdn_part_feed.tcl flow/bumps_top.tcl \
    flow/scan_swap.tcl flow/scan_stitch.tcl flow/spare_cells.tcl flow/keep_port_buffers.tcl flow/cle_top/pins.txt \
    $(PART_VIEWS)/cle_part.lef $(PART_VIEWS)/cle_part_ss.lib $(PART_VIEWS)/cle_part_ff.lib $(PLL_LEF))
	$(call orfs_place,$(TOP_DIR)/synth/cle_top.v,$(TOP_RESULTS),$(TOP_SDC),$(ORFS_TOP))

# Layout after placement, one make call a stage
# Each call marks the stage's inputs as old (-o), so that it starts from the
# saved database of the stage before, and removes the outputs of the stages
# after it, which would otherwise count as new. A stage that runs again thus
# reruns every stage after it even if its database comes out the same, and the
# stamps of the databases spare the later stages only a touch or a copy.
# $(call orfs_stage,MAKE,RESULTS,INPUTS,TARGET,STALE)
define orfs_stage
	rm -f $(addprefix $(2)/,$(5))
	$(1) $(addprefix -o $(2)/,1_2_yosys.v 1_2_yosys.sdc $(3)) $(4)
endef

CTS_OUT := 4_1_cts.odb 4_cts.odb 4_cts.sdc
GRT_OUT := 5_1_grt.odb 5_1_grt.sdc route.guide
ROUTE_OUT := 5_2_route.odb 5_3_fillcell.odb 5_route.odb 5_route.sdc
FINISH_OUT := 6_1_fill.odb 6_1_fill.sdc 6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.gds \
  6_final.spef 6_1_merged.gds

cts-part: $(PART_RESULTS)/4_cts.odb
grt-part: $(PART_RESULTS)/5_1_grt.odb
route-part: $(PART_RESULTS)/5_route.odb
gds-part: $(PART_RESULTS)/6_final.gds

$(PART_RESULTS)/4_cts.odb: $(call content,$(PART_RESULTS)/3_place.def flow/cle_part/route.mk flow/cts_prepare.tcl \
    flow/cts_repair.tcl)
	$(call orfs_stage,$(ORFS_PART),$(PART_RESULTS),3_place.odb 3_place.sdc,cts,$(CTS_OUT) $(GRT_OUT) $(ROUTE_OUT) $(FINISH_OUT))

$(PART_RESULTS)/5_1_grt.odb: $(call content,$(PART_RESULTS)/4_cts.odb)
	$(call orfs_stage,$(ORFS_PART),$(PART_RESULTS),3_place.odb 3_place.sdc 4_cts.odb 4_cts.sdc,grt,$(GRT_OUT) $(ROUTE_OUT) $(FINISH_OUT))

$(PART_RESULTS)/5_route.odb: $(call content,$(PART_RESULTS)/5_1_grt.odb $(PNR_ROUTE_REPAIR) flow/held_ports.tcl $(PART_SHIFT_SDC))
	$(call orfs_stage,$(ORFS_PART),$(PART_RESULTS),3_place.odb 3_place.sdc 4_cts.odb 4_cts.sdc 5_1_grt.odb 5_1_grt.sdc,route,$(ROUTE_OUT) $(FINISH_OUT))

$(PART_RESULTS)/6_final.gds: $(call content,$(PART_RESULTS)/5_route.odb)
	$(call orfs_stage,$(ORFS_PART),$(PART_RESULTS),3_place.odb 3_place.sdc 4_cts.odb 4_cts.sdc 5_1_grt.odb 5_1_grt.sdc 5_route.odb 5_route.sdc,finish,$(FINISH_OUT))

cts-top: $(TOP_RESULTS)/4_cts.odb
grt-top: $(TOP_RESULTS)/5_1_grt.odb
route-top: $(TOP_RESULTS)/5_route.odb
gds-top: $(TOP_RESULTS)/6_final.gds

$(TOP_RESULTS)/4_cts.odb: $(call content,$(TOP_RESULTS)/3_place.def flow/cle_top/route.mk flow/cts_prepare.tcl \
    flow/cts_repair.tcl flow/cts_root_top.tcl)
	$(call orfs_stage,$(ORFS_TOP),$(TOP_RESULTS),3_place.odb 3_place.sdc,cts,$(CTS_OUT) $(GRT_OUT) $(ROUTE_OUT) $(FINISH_OUT))

$(TOP_RESULTS)/5_1_grt.odb: $(call content,$(TOP_RESULTS)/4_cts.odb)
	$(call orfs_stage,$(ORFS_TOP),$(TOP_RESULTS),3_place.odb 3_place.sdc 4_cts.odb 4_cts.sdc,grt,$(GRT_OUT) $(ROUTE_OUT) $(FINISH_OUT))

# The top's routed repair runs as a timing ECO on the routed database, in a
# session of its own, and its result becomes the routed database.
# It aims 30 ps past setup, because sign-off and flat timing derate the long
# clock path to a port's reference register, which this session reads 13 ps
# more kindly: with the spares of Release 2.1 the repair left m_axis_tdata[17]
# at +14.5 ps here, +1.5 ps in sign-off and -6.0 ps in flat timing.
TOP_ROUTE_SETUP_MARGIN ?= 30
TOP_ECO = CORNERS="slow fast" DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
  SLOW_LIB_FILES="$(call corner_libs,SS) $(SRAM_LIBS) $(PART_VIEWS)/cle_part_ss.lib $(abspath $(call pll_lib,ss))" \
  FAST_LIB_FILES="$(call corner_libs,FF) $(SRAM_LIBS) $(PART_VIEWS)/cle_part_ff.lib $(abspath $(call pll_lib,ff))" \
  ECO_DB_IN=$(TOP_RESULTS)/5_route.odb ECO_DB_OUT=$(TOP_RESULTS)/5_4_eco.odb ECO_REPAIR_SCRIPT=$(PNR_ROUTE_REPAIR) \
  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
  LEVEL_SDC_FILE=$(abspath $(TOP_SDC)) LEVEL_SHIFT_SDC_FILE=$(abspath $(TOP_SHIFT_SDC)) \
  ROUTE_SETUP_MARGIN=$(TOP_ROUTE_SETUP_MARGIN) ROUTE_HOLD_MARGIN=10 ROUTE_SLEW_AIM=160 RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  FLOW_DIR=$(abspath flow)

$(TOP_RESULTS)/5_route.odb: $(call content,$(TOP_RESULTS)/5_1_grt.odb flow/route_eco.tcl $(PNR_ROUTE_REPAIR) \
    flow/held_ports.tcl $(TOP_SHIFT_SDC))
	$(call orfs_stage,$(ORFS_TOP),$(TOP_RESULTS),3_place.odb 3_place.sdc 4_cts.odb 4_cts.sdc 5_1_grt.odb 5_1_grt.sdc,route,$(ROUTE_OUT) $(FINISH_OUT))
	$(TOP_ECO) $(PNR_CMD) -threads $(NUM_CORES) flow/route_eco.tcl 2>&1 | tee $(TOP_DIR)/logs/asap7/cle_top/base/5_4_eco.log; \
	  test $${PIPESTATUS[0]} -eq 0
	cp $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/5_route.odb

$(TOP_RESULTS)/6_final.gds: $(call content,$(TOP_RESULTS)/5_route.odb flow/final_report_top.tcl $(PART_RESULTS)/6_final.gds)
	$(call orfs_stage,$(ORFS_TOP),$(TOP_RESULTS),3_place.odb 3_place.sdc 4_cts.odb 4_cts.sdc 5_1_grt.odb 5_1_grt.sdc 5_route.odb 5_route.sdc,finish,$(FINISH_OUT))

# Partition views from the routed database, one corner a session
# The GDS stands for the finished layout. Its stamp ignores the record dates, so
# a GDS written again from the same layout remakes neither the views nor the top.
# Views are written without the ports' driving cells, which the top supplies itself.
PART_VIEWS_SDC := $(firstword $(wildcard constraints/cle_part_views.sdc) $(PART_VIEWS)/cle_part.views.sdc)
PART_VIEW_INPUTS := $(PART_RESULTS)/6_final.gds $(PART_VIEWS_SDC) flow/views_part.tcl
view_session = VIEW_DB=$(PART_RESULTS)/6_final.odb VIEW_SDC=$(abspath $(PART_VIEWS_SDC)) VIEW_DIR=$(PART_VIEWS) \
  VIEW_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules PLATFORM_DIR=$(PLATFORM_DIR)
views-part: $(PART_VIEWS)/cle_part.lef $(PART_VIEWS)/cle_part_ss.lib $(PART_VIEWS)/cle_part_tt.lib $(PART_VIEWS)/cle_part_ff.lib

$(PART_VIEWS)/cle_part.views.sdc: $(call content,$(PART_SDC))
	mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $(PART_SDC) > $@

$(PART_VIEWS)/cle_part_%.lib: $(call content,$(PART_VIEW_INPUTS))
	mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_LIBS="$(call corner_libs,$(shell echo $* | tr a-z A-Z)) $(LIB_DIR)/fakeram_256x128.lib" \
	VIEW_LEF="" $(view_session) \
	$(PNR_CMD) -threads $(NUM_CORES) flow/views_part.tcl 2>&1 | tee $(PART_VIEWS)/views_$*.log; test $${PIPESTATUS[0]} -eq 0

$(PART_VIEWS)/cle_part.lef: $(call content,$(PART_VIEW_INPUTS))
	mkdir -p $(@D)
	VIEW_CORNER="" VIEW_LIBS="$(call corner_libs,SS) $(LIB_DIR)/fakeram_256x128.lib" \
	VIEW_LEF=$@ $(view_session) \
	$(PNR_CMD) -threads $(NUM_CORES) flow/views_part.tcl 2>&1 | tee $(PART_VIEWS)/views_lef.log; test $${PIPESTATUS[0]} -eq 0

# Floorplan and scan targets
CHECK = PLATFORM_DIR=$(PLATFORM_DIR) $(VIEWER_EXE) -exit -no_splash -no_init scripts/check_floorplan.tcl

floorplan-check: $(PART_RESULTS)/3_place.def $(TOP_RESULTS)/3_place.def
	CHECK_LEVEL=cle_part CHECK_DEF=$(PART_RESULTS)/3_place.def CHECK_CONFIG=flow/cle_part/config.mk \
	CHECK_LEFS="$(PLATFORM_DIR)/lef/fakeram_256x128.lef" $(CHECK)
	CHECK_LEVEL=cle_top CHECK_DEF=$(TOP_RESULTS)/3_place.def CHECK_CONFIG=flow/cle_top/config.mk \
	CHECK_LEFS="$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PART_VIEWS)/cle_part.lef $(abspath $(PLL_LEF))" \
	$(CHECK)
	CHECK_LEVEL=cle_part CHECK_DEF=$(PART_RESULTS)/3_place.def CHECK_CONFIG=flow/cle_part/config.mk \
	CHECK_LEFS="$(PLATFORM_DIR)/lef/fakeram_256x128.lef" $(SPARE_CHECK)
	CHECK_LEVEL=cle_top CHECK_DEF=$(TOP_RESULTS)/3_place.def CHECK_CONFIG=flow/cle_top/config.mk \
	CHECK_LEFS="$(TOP_CHECK_LEFS)" $(SPARE_CHECK)

# The scan check must fail on the top with its lockup latches bypassed
FLOORPLAN_SELFTEST := $(FLOW_BUILD)/floorplan_selftest
TOP_CHECK_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
  $(PART_VIEWS)/cle_part.lef $(abspath $(PLL_LEF))
floorplan-check-selftest: $(TOP_RESULTS)/3_place.def
	mkdir -p $(FLOORPLAN_SELFTEST)
	CHECK_DEF=$(TOP_RESULTS)/3_place.def CHECK_LEFS="$(TOP_CHECK_LEFS)" BAD_DEF=$(FLOORPLAN_SELFTEST)/bypassed.def \
	PLATFORM_DIR=$(PLATFORM_DIR) $(VIEWER_EXE) -exit -no_splash -no_init scripts/bypass_lockups.tcl
	@CHECK_LEVEL=cle_top CHECK_DEF=$(FLOORPLAN_SELFTEST)/bypassed.def CHECK_CONFIG=flow/cle_top/config.mk \
	  CHECK_LEFS="$(TOP_CHECK_LEFS)" $(CHECK) > $(FLOORPLAN_SELFTEST)/bypassed.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) scan:' $(FLOORPLAN_SELFTEST)/bypassed.log; \
	  if [ $$status -eq 0 ] || ! grep -q '^FAIL scan:.*without a lockup latch' $(FLOORPLAN_SELFTEST)/bypassed.log; then \
	    echo "floorplan-check-selftest: bypassed lockup latches were not caught, see $(FLOORPLAN_SELFTEST)/bypassed.log"; exit 1; fi; \
	  echo "floorplan-check-selftest: bypassed lockup latches failed the scan check, as they must"

# Pictures of the placed levels, reduced to a few colours for runs/
pictures: runs/cle_part_place.png runs/cle_top_place.png runs/cle_part_route.png runs/cle_top_route.png \
  runs/cle_part_spares.png runs/cle_top_spares.png

runs/%_place.png: $(call content,$(FLOW_BUILD)/%_place.png)
	magick $(FLOW_BUILD)/$*_place.png -resize 640x640 -colors 32 -strip $@

runs/%_route.png: $(call content,$(FLOW_BUILD)/%_route.png)
	magick $(FLOW_BUILD)/$*_route.png -resize 640x640 -colors 32 -strip $@

runs/%_spares.png: $(call content,$(FLOW_BUILD)/%_spares.png)
	magick $(FLOW_BUILD)/$*_spares.png -resize 640x640 -colors 32 -strip $@

# The routed levels with their spare clusters marked
$(FLOW_BUILD)/cle_part_spares.png: $(call content,$(PART_RESULTS)/6_final.gds)
	PICTURE_DEF=$(PART_RESULTS)/6_final.def PICTURE_PNG=$@ PICTURE_WIDTH=1000 PICTURE_LEFS="$(PLATFORM_DIR)/lef/fakeram_256x128.lef" \
	PICTURE_HIGHLIGHT="spare_*" PLATFORM_DIR=$(PLATFORM_DIR) $(VIEWER_CMD) flow/picture.tcl

$(FLOW_BUILD)/cle_top_spares.png: $(call content,$(TOP_RESULTS)/6_final.gds)
	PICTURE_DEF=$(TOP_RESULTS)/6_final.def PICTURE_PNG=$@ PICTURE_WIDTH=3600 \
	PICTURE_LEFS="$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PART_VIEWS)/cle_part.lef $(abspath $(PLL_LEF))" \
	PICTURE_HIGHLIGHT="spare_*" PLATFORM_DIR=$(PLATFORM_DIR) $(VIEWER_CMD) flow/picture.tcl

$(FLOW_BUILD)/cle_part_place.png: $(call content,$(PART_RESULTS)/3_place.def)
	PICTURE_DEF=$(PART_RESULTS)/3_place.def PICTURE_PNG=$@ PICTURE_WIDTH=1000 PICTURE_LEFS="$(PLATFORM_DIR)/lef/fakeram_256x128.lef" \
	PLATFORM_DIR=$(PLATFORM_DIR) $(VIEWER_CMD) flow/picture.tcl

$(FLOW_BUILD)/cle_part_route.png: $(call content,$(PART_RESULTS)/6_final.gds)
	PICTURE_DEF=$(PART_RESULTS)/6_final.def PICTURE_PNG=$@ PICTURE_WIDTH=1000 PICTURE_LEFS="$(PLATFORM_DIR)/lef/fakeram_256x128.lef" \
	PLATFORM_DIR=$(PLATFORM_DIR) $(VIEWER_CMD) flow/picture.tcl

$(FLOW_BUILD)/cle_top_place.png: $(call content,$(TOP_RESULTS)/3_place.def)
	PICTURE_DEF=$(TOP_RESULTS)/3_place.def PICTURE_PNG=$@ PICTURE_WIDTH=3600 \
	PICTURE_LEFS="$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PART_VIEWS)/cle_part.lef $(abspath $(PLL_LEF))" \
	PLATFORM_DIR=$(PLATFORM_DIR) $(VIEWER_CMD) flow/picture.tcl

$(FLOW_BUILD)/cle_top_route.png: $(call content,$(TOP_RESULTS)/6_final.gds)
	PICTURE_DEF=$(TOP_RESULTS)/6_final.def PICTURE_PNG=$@ PICTURE_WIDTH=3600 \
	PICTURE_LEFS="$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PART_VIEWS)/cle_part.lef $(abspath $(PLL_LEF))" \
	PLATFORM_DIR=$(PLATFORM_DIR) $(VIEWER_CMD) flow/picture.tcl

# Checks and continuous integration
include ci.mk
-include verify.mk
include signoff.mk
include handoff.mk
include eco.mk
include xor.mk
include power.mk
include measure.mk
