# Four-state reset check of cle_top

REPO := $(abspath ../..)
BUILD ?= $(REPO)/build/xprop
include $(REPO)/tools/tools.mk

HERE := $(abspath .)
TOP := cle_xprop_tb

# Sources, with any file of XPROP_REPLACE taking the place of the RTL file of its name
XPROP_REPLACE ?=
RTL := $(filter-out $(addprefix $(REPO)/rtl/,$(notdir $(XPROP_REPLACE))),$(wildcard $(REPO)/rtl/*.v)) \
  $(abspath $(XPROP_REPLACE))
MODELS := $(REPO)/tb/cle_pll_pkg.sv $(REPO)/tb/cle_pll_model.sv $(wildcard $(REPO)/tb/cells/*.v)
SOURCES := $(MODELS) $(RTL) $(HERE)/cle_xprop_tb.sv

.PHONY: xprop

# Run from the project root, where the bench finds the case files
# The simulator command comes from the tool settings as sim_run, called as
# $(call sim_run,top,parameters,sources,plusargs). It must keep the simulator's four states.
xprop:
	$(if $(sim_run),,$(error sim_run is not set in the tool settings))
	@mkdir -p $(BUILD)
	@echo "xprop: $(TOP) on $(words $(RTL)) RTL files$(if $(XPROP_REPLACE), with $(XPROP_REPLACE) in place,)"
	@cd $(REPO) && $(call sim_run,$(TOP),,$(SOURCES),) > $(BUILD)/xprop.log 2>&1; status=$$?; \
	  grep -E 'xprop:|ERROR' $(BUILD)/xprop.log | head -60; \
	  if [ $$status -ne 0 ] || ! grep -qx 'XPROP PASS' $(BUILD)/xprop.log; then \
	    echo "xprop: FAIL, see $(BUILD)/xprop.log"; exit 1; fi
	@echo "xprop: PASS"
