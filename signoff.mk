# Sign-off of every level, then the project's own checks

SIGNOFF_JOBS ?= 6
# A release takes SIGNOFF_FLAGS=--release, which holds every level to the release bars.
SIGNOFF_FLAGS ?=

# The project's own checks
include signoff_sim.mk
include signoff_timing.mk
include signoff_layout.mk

# Supply feed points, read off the routed top
# The top is fed at its bumps, and the partition where the top's via stacks
# land on its M5 straps.
# Points stand 2 um apart along each bump landing.
SOURCES_STEP ?= 2.0
POWER_SOURCES := signoff/cle_top.sources.toml signoff/cle_part.sources.toml
SOURCES_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
  $(PART_VIEWS)/cle_part.lef $(abspath $(PLL_LEF))

.PHONY: power-sources signoff-part signoff-top signoff

power-sources: $(TOP_RESULTS)/6_final.gds scripts/power_sources.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) SOURCES_LEFS="$(SOURCES_LEFS)" SOURCES_DEF=$(TOP_RESULTS)/6_final.def \
	SOURCES_PARTITION=cle_part SOURCES_STEP=$(SOURCES_STEP) SOURCES_TOP_OUT=signoff/cle_top.sources.toml \
	SOURCES_PART_OUT=signoff/cle_part.sources.toml \
	$(VIEWER_EXE) -exit -no_splash scripts/power_sources.tcl

# Whole runs, each into sign-off's own folder for its level, where the top's
# check of its levels finds the partition's verdict
# Only SIGNOFF PASS counts, so a run that ends OPEN fails here too.
signoff_level = signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD)/checks/signoff-$(1).log; \
  tail -n 1 $(BUILD)/checks/signoff-$(1).log | grep -q '^SIGNOFF PASS'

signoff-part:
	mkdir -p $(BUILD)/checks
	$(call signoff_level,cle_part)

signoff-top:
	mkdir -p $(BUILD)/checks
	$(call signoff_level,cle_top)

# Every level from the sources to GDS, sign-off, and the own checks
signoff:
	bash scripts/signoff.sh
