# Views for chip integration

HANDOFF_DIR := $(abspath $(BUILD))/handoff
HANDOFF_WORK := $(abspath $(BUILD))/checks/handoff
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)
HANDOFF_CHECK_LOG ?= $(BUILD)/checks/handoff_check.log
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_PLL_VIEWS := cle_pll.lef cle_pll.v cle_pll_ss.lib cle_pll_tt.lib cle_pll_ff.lib

# Reserved regions of the routed top, in um, as x0 y0 x1 y1
# The floorplan snaps the notch to its grid, so it starts at x = 353.2 rather than at 0.6 W.
# The LEF session holds both against the database, and the read-back holds the abstract's
# obstructions to them.
HANDOFF_NOTCH := 353.2 202.4 588.8 368
HANDOFF_PLL_KEEPOUT := 353.2 0 413.2 60.032
HANDOFF_KEEPOUT_LAYERS := M1 M2 M3 M4 M5 M6 M7

# The routed top that is handed over: the release's ECO top while ECO_NAME
# names one, else the flow's own (make handoff ECO_NAME=)
HANDOFF_TOP ?= $(if $(ECO_NAME),$(ECO_RESULTS),$(TOP_RESULTS))

# Inputs from the flow
# They are named in no rule, so that the hand-off never starts the flow again. Each one must exist.
HANDOFF_INPUTS = $(HANDOFF_TOP)/6_final.odb $(HANDOFF_TOP)/6_final.gds $(HANDOFF_TOP)/6_final.v \
  $(PART_RESULTS)/6_final.v $(foreach corner,$(HANDOFF_CORNERS),$(PART_VIEWS)/cle_part_$(corner).lib \
  $(PART_VIEWS)/cle_part_$(corner).spef) $(foreach mode,$(HANDOFF_MODES),constraints/cle_top_$(mode).sdc) \
  $(SDC_HELPERS)/sdc.tcl $(addprefix views/,$(HANDOFF_PLL_VIEWS)) $(PLATFORM_DIR)/rcx_patterns.rules \
  $(PART_RESULTS)/6_final.odb

HANDOFF_FILES := $(HANDOFF_DIR)/gds/cle_top.gds $(HANDOFF_DIR)/lef/cle_top.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/cle_top_$(corner).lib \
    $(HANDOFF_DIR)/spef/cle_top_$(corner).spef $(HANDOFF_DIR)/spef/cle_part_$(corner).spef) \
  $(HANDOFF_DIR)/netlist/cle_top.v $(HANDOFF_DIR)/netlist/cle_part.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/cle_top_shift_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/cle_top_$(mode).sdc $(HANDOFF_DIR)/sdc/source/cle_top_$(mode).sdc) \
  $(addprefix $(HANDOFF_DIR)/pll/,$(HANDOFF_PLL_VIEWS)) \
  $(HANDOFF_DIR)/spares/cle_top.csv $(HANDOFF_DIR)/spares/cle_part.csv

top_view_session = VIEW_DB=$(HANDOFF_TOP)/6_final.odb VIEW_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  PLATFORM_DIR=$(PLATFORM_DIR)
top_view_libs = $(call corner_libs,$(shell echo $(1) | tr a-z A-Z)) $(SRAM_LIBS) $(abspath $(call pll_lib,$(1))) \
  $(PART_VIEWS)/cle_part_$(1).lib

.PHONY: handoff handoff-views handoff-inputs handoff-check

# Every view from a clean folder, then the read-back
handoff:
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-check

handoff-views: $(HANDOFF_DIR)/MANIFEST

handoff-inputs:
	@status=0; for file in $(HANDOFF_INPUTS); do \
	  if [ ! -s $$file ]; then echo "handoff: cannot start, $$file is missing or empty"; status=1; fi; \
	done; \
	if [ ! -x $(PNR_EXE) ]; then echo "handoff: cannot start, the layout tool $(PNR_EXE) is not installed"; status=1; fi; \
	exit $$status
	mkdir -p $(HANDOFF_WORK)

# Merged GDS
$(HANDOFF_DIR)/gds/cle_top.gds: | handoff-inputs
	mkdir -p $(@D)
	@echo "handoff: GDS copied unchanged from the top's 6_final.gds, which the flow already merged with the four partitions"
	cp $(HANDOFF_TOP)/6_final.gds $@

# Final netlists
$(HANDOFF_DIR)/netlist/cle_top.v: | handoff-inputs
	mkdir -p $(@D)
	cp $(HANDOFF_TOP)/6_final.v $@

$(HANDOFF_DIR)/netlist/cle_part.v: | handoff-inputs
	mkdir -p $(@D)
	cp $(PART_RESULTS)/6_final.v $@

# Abstract with the notch and the PLL keep-out
$(HANDOFF_DIR)/lef/cle_top.lef: $(call content,flow/views_top.tcl) | handoff-inputs
	mkdir -p $(@D)
	VIEW_CORNER="" VIEW_LIBS="" VIEW_LEF=$@ VIEW_NOTCH="$(HANDOFF_NOTCH)" VIEW_PLL_KEEPOUT="$(HANDOFF_PLL_KEEPOUT)" \
	VIEW_KEEPOUT_LAYERS="$(HANDOFF_KEEPOUT_LAYERS)" $(top_view_session) \
	$(PNR_CMD) flow/views_top.tcl 2>&1 | tee $(HANDOFF_WORK)/views_lef.log; test $${PIPESTATUS[0]} -eq 0

# Timing views, one corner a session
# Views are written without the ports' driving cells, which the chip supplies itself.
$(HANDOFF_WORK)/cle_top.views.sdc: $(call content,$(TOP_SDC)) | handoff-inputs
	grep -v '^[[:space:]]*set_driving_cell' $(TOP_SDC) > $@

$(HANDOFF_DIR)/lib/cle_top_%.lib $(HANDOFF_DIR)/spef/cle_top_%.spef: \
    $(call content,$(HANDOFF_WORK)/cle_top.views.sdc flow/views_top.tcl) | handoff-inputs
	mkdir -p $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/spef
	VIEW_CORNER=$* VIEW_LIBS="$(call top_view_libs,$*)" VIEW_LEF="" VIEW_SDC=$(HANDOFF_WORK)/cle_top.views.sdc \
	VIEW_EXTRACT=1 VIEW_LIBRARY=cle_top_$* VIEW_LIB=$(HANDOFF_DIR)/lib/cle_top_$*.lib \
	VIEW_SPEF=$(HANDOFF_DIR)/spef/cle_top_$*.spef $(top_view_session) \
	$(PNR_CMD) -threads $(NUM_CORES) flow/views_top.tcl 2>&1 | tee $(HANDOFF_WORK)/views_$*.log; test $${PIPESTATUS[0]} -eq 0

# Shift timing views on the parasitics that the same corner's functional session wrote
# The functional pattern above matches these names too, so this rule names its targets.
$(HANDOFF_WORK)/cle_top_shift.views.sdc: $(call content,constraints/cle_top_shift.sdc) | handoff-inputs
	grep -v '^[[:space:]]*set_driving_cell' constraints/cle_top_shift.sdc > $@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/cle_top_shift_$(corner).lib): $(HANDOFF_DIR)/lib/cle_top_shift_%.lib: \
    $(call content,$(HANDOFF_WORK)/cle_top_shift.views.sdc $(HANDOFF_DIR)/spef/cle_top_%.spef flow/views_top.tcl) \
    | handoff-inputs
	VIEW_CORNER=$* VIEW_LIBS="$(call top_view_libs,$*)" VIEW_LEF="" VIEW_SDC=$(HANDOFF_WORK)/cle_top_shift.views.sdc \
	VIEW_EXTRACT=0 VIEW_LIBRARY=cle_top_shift_$* VIEW_LIB=$@ \
	VIEW_SPEF=$(HANDOFF_DIR)/spef/cle_top_$*.spef $(top_view_session) \
	$(PNR_CMD) -threads $(NUM_CORES) flow/views_top.tcl 2>&1 | tee $(HANDOFF_WORK)/views_shift_$*.log; test $${PIPESTATUS[0]} -eq 0

# Hold each fast session until the slow one of its mode ends, and the shift sessions until the
# functional ones end, so that a parallel make runs at most two sessions at once.
$(HANDOFF_DIR)/lib/cle_top_ff.lib: | $(HANDOFF_DIR)/lib/cle_top_ss.lib
$(HANDOFF_DIR)/lib/cle_top_shift_ff.lib: | $(HANDOFF_DIR)/lib/cle_top_shift_ss.lib
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/cle_top_shift_$(corner).lib): \
  | $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/cle_top_$(corner).lib)

# Partition parasitics, written by the partition's view sessions
$(HANDOFF_DIR)/spef/cle_part_%.spef: | handoff-inputs
	mkdir -p $(@D)
	cp $(PART_VIEWS)/cle_part_$*.spef $@

# Mode constraints, as kept in the repository and as resolved on the routed top
$(HANDOFF_DIR)/sdc/source/cle_top_%.sdc: $(call content,constraints/cle_top_%.sdc) | handoff-inputs
	mkdir -p $(@D)
	cp constraints/cle_top_$*.sdc $@

$(HANDOFF_DIR)/sdc/cle_top_%.sdc: $(call content,constraints/cle_top_%.sdc flow/write_mode_sdc.tcl \
    $(HANDOFF_DIR)/spef/cle_top_ss.spef) | handoff-inputs
	mkdir -p $(@D)
	VIEW_LIBS="$(call top_view_libs,ss)" VIEW_SPEF=$(HANDOFF_DIR)/spef/cle_top_ss.spef VIEW_MODE_SDC=$(abspath constraints/cle_top_$*.sdc) \
	VIEW_SDC_OUT=$@ $(top_view_session) \
	$(PNR_CMD) -threads $(NUM_CORES) flow/write_mode_sdc.tcl 2>&1 | tee $(HANDOFF_WORK)/sdc_$*.log; test $${PIPESTATUS[0]} -eq 0

# Spare cell lists, for metal-only fixes
spare_setting = $(shell sed -n 's/^export $(2) *?*= *//p' flow/$(1)/config.mk)

$(HANDOFF_DIR)/spares/cle_top.csv: $(call content,flow/spare_list.tcl) | handoff-inputs
	mkdir -p $(@D)
	SPARE_LIST_DB=$(HANDOFF_TOP)/6_final.odb SPARE_LIST=$@ SPARE_PREFIX=$(call spare_setting,cle_top,SPARE_PREFIX) \
	$(PNR_CMD) flow/spare_list.tcl 2>&1 | tee $(HANDOFF_WORK)/spares_cle_top.log; test $${PIPESTATUS[0]} -eq 0

$(HANDOFF_DIR)/spares/cle_part.csv: $(call content,flow/spare_list.tcl) | handoff-inputs
	mkdir -p $(@D)
	SPARE_LIST_DB=$(PART_RESULTS)/6_final.odb SPARE_LIST=$@ SPARE_PREFIX=$(call spare_setting,cle_part,SPARE_PREFIX) \
	$(PNR_CMD) flow/spare_list.tcl 2>&1 | tee $(HANDOFF_WORK)/spares_cle_part.log; test $${PIPESTATUS[0]} -eq 0

# PLL views
$(HANDOFF_DIR)/pll/%: $(call content,views/%) | handoff-inputs
	mkdir -p $(@D)
	cp views/$* $@

# Manifest of every file, with its size in bytes and its SHA-256
$(HANDOFF_DIR)/MANIFEST: $(call content,$(HANDOFF_FILES))
	cd $(HANDOFF_DIR) && find . -type f ! -name MANIFEST | sed 's|^\./||' | LC_ALL=C sort | while read -r file; do \
	  echo "$$(sha256sum < $$file | cut -d' ' -f1) $$(stat -c %s $$file) $$file"; \
	done > $(HANDOFF_WORK)/manifest
	mv $(HANDOFF_WORK)/manifest $@
	@echo "handoff: $$(wc -l < $@) files in $(HANDOFF_DIR)"

# Read-back in a session without the layout
HANDOFF_CHECK_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef

handoff-check:
	mkdir -p $(dir $(HANDOFF_CHECK_LOG))
	CHECK_DIR=$(abspath $(HANDOFF_CHECK_DIR)) CHECK_LEFS="$(HANDOFF_CHECK_LEFS)" CHECK_CORNERS="$(HANDOFF_CORNERS)" \
	CHECK_MODES="$(HANDOFF_MODES)" CHECK_NOTCH="$(HANDOFF_NOTCH)" \
	CHECK_PLL_KEEPOUT="$(HANDOFF_PLL_KEEPOUT)" CHECK_KEEPOUT_LAYERS="$(HANDOFF_KEEPOUT_LAYERS)" \
	CHECK_PLL_VIEWS="$(addprefix views/,$(HANDOFF_PLL_VIEWS))" \
	CHECK_SPARES="cle_top=$(call spare_setting,cle_top,SPARE_MIN_CELLS) cle_part=$(call spare_setting,cle_part,SPARE_MIN_CELLS)" \
	CHECK_SPARE_PREFIX=$(call spare_setting,cle_top,SPARE_PREFIX) \
	$(PNR_CMD) scripts/handoff_readback.tcl 2>&1 | tee $(HANDOFF_CHECK_LOG); test $${PIPESTATUS[0]} -eq 0

# Both levels' abstracts against an earlier release's
# Chip integration places the top by its LEF, and the top places the partition
# by its own, so a release that keeps the pins and outlines must hand over the
# same LEFs. The earlier release's abstracts are committed in
# HANDOFF_REFERENCE, without the writer's comment lines, and the comment lines
# are left out of the comparison.
HANDOFF_REFERENCE ?= views/release-2.0

.PHONY: handoff-compare
handoff-compare:
	@test -s "$(HANDOFF_DIR)/lef/cle_top.lef" || { echo "handoff: run make handoff first"; exit 1; }
	mkdir -p $(HANDOFF_WORK)
	@status=0; for pair in cle_top=$(HANDOFF_DIR)/lef/cle_top.lef cle_part=$(PART_VIEWS)/cle_part.lef; do \
	  level=$${pair%%=*}; lef=$${pair#*=}; reference=$(HANDOFF_REFERENCE)/$$level.lef; \
	  if [ ! -s $$reference ] || [ ! -s $$lef ]; then echo "handoff: $$reference or $$lef is missing or empty"; status=1; continue; fi; \
	  if diff <(grep -v '^#' $$reference) <(grep -v '^#' $$lef) > $(HANDOFF_WORK)/$$level.lef.diff; then \
	    echo "handoff: $$level's LEF equals $$reference ($$(grep -c '^ *PIN ' $$lef) pins)"; \
	  else \
	    head -20 $(HANDOFF_WORK)/$$level.lef.diff; echo "handoff: $$level's LEF differs from $$reference"; status=1; \
	  fi; \
	done; exit $$status
