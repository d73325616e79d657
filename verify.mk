# Checks of the flow's results

include tools/equivalence.mk

# The proofs run in a real folder, since the equivalence checker refuses links
VERIFY_BUILD := $(or $(realpath $(BUILD)),$(abspath $(BUILD)))
EQ_BUILD := $(VERIFY_BUILD)/eq
VERIFY_THREADS ?= 4

# Last database of each level's flow: the newest of the stages' databases
# A stage that is run again rewrites its database, so the newest one is the
# last stage of the current run, whatever older runs left behind.
last_database = $(firstword $(shell ls -t $(wildcard $(addprefix $(1)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb))))
EQ_PART_DB ?= $(call last_database,$(PART_RESULTS))
EQ_TOP_DB ?= $(call last_database,$(TOP_RESULTS))
EQ_PART_NETLIST ?= $(EQ_BUILD)/cle_part/cle_part.layout.v
EQ_TOP_NETLIST ?= $(EQ_BUILD)/cle_top/cle_top.layout.v

# Inner stages of synthesis, where the run kept them
EQ_PART_HINTS ?= $(wildcard $(PART_DIR)/synth/stages)
EQ_TOP_HINTS ?= $(wildcard $(TOP_DIR)/synth/stages)

# Scan is held off: scan_en at 0, and the stitched scan outputs left out
EQ_CONSTANTS := scan_en=0
EQ_REMOVED_PORTS := scan_out
EQ_PART_CLOCKS := clk_core
EQ_TOP_CLOCKS := ref_clk s_axis_aclk m_axis_aclk ring_clk scan_clk

.PHONY: equiv-part equiv-top flow-check flow-check-selftest flow-check-cases early-part early-top

# Equivalence of the last netlists with the RTL
equiv-part: $(EQ_PART_NETLIST)
	$(call eq_prove,$(EQ_BUILD)/cle_part,cle_part,$(EQ_PART_NETLIST),\
	  $(call corner_libs,SS) $(LIB_DIR)/fakeram_256x128.lib,-G LANES=$(LANES) -I rtl,\
	  $(RTL_FILES),$(EQ_PART_CLOCKS),$(EQ_CONSTANTS),$(EQ_REMOVED_PORTS),$(EQ_PART_HINTS))

# The partitions and the PLL are compared at their pins
equiv-top: $(EQ_TOP_NETLIST)
	$(call eq_prove,$(EQ_BUILD)/cle_top,cle_top,$(EQ_TOP_NETLIST),\
	  $(call corner_libs,SS) $(SRAM_LIBS),--blackbox cle_part --blackbox cle_pll -I rtl,\
	  $(RTL_FILES) $(PLL_STUB),$(EQ_TOP_CLOCKS),$(EQ_CONSTANTS),$(EQ_REMOVED_PORTS),$(EQ_TOP_HINTS))

$(EQ_BUILD)/cle_part/cle_part.layout.v: $(call content,$(EQ_PART_DB) scripts/write_netlist.tcl)
	mkdir -p $(@D)
	$(call eq_netlist,$(EQ_PART_DB),$@)

$(EQ_BUILD)/cle_top/cle_top.layout.v: $(call content,$(EQ_TOP_DB) scripts/write_netlist.tcl)
	mkdir -p $(@D)
	$(call eq_netlist,$(EQ_TOP_DB),$@)

# Early sign-off of the constraints and taps on the placed layouts
EARLY_PART_DEF ?= $(PART_RESULTS)/3_place.def
EARLY_TOP_DEF ?= $(TOP_RESULTS)/3_place.def

early-part:
	signoff run signoff/cle_part.toml --early $(EARLY_PART_DEF) --out $(BUILD)/signoff/early-part -j $(VERIFY_THREADS)

early-top:
	signoff run signoff/cle_top.toml --early $(EARLY_TOP_DEF) --out $(BUILD)/signoff/early-top -j $(VERIFY_THREADS)

# Flow checks of the last stage each level reached
# The table of the layout tool's warnings tells which check each one counts for.
# The limits hold at both of the flow's corners, the SS and the FF libraries,
# and the top's routed ECO writes a log of its own after the route stage.
FLOW_MESSAGES := tools/flow_messages.tsv
FLOW_PENDING ?= signoff/pending
FLOW_CORNERS := slow=SS fast=FF
FLOW_CHECK_PART_REPORTS ?= $(PART_DIR)/reports/asap7/cle_part/base
FLOW_CHECK_TOP_REPORTS ?= $(TOP_DIR)/reports/asap7/cle_top/base
FLOW_CHECK_PART_LOGS ?= $(PART_DIR)/logs/asap7/cle_part/base
FLOW_CHECK_TOP_LOGS ?= $(TOP_DIR)/logs/asap7/cle_top/base
flow_check = $(PYTHON) scripts/check_flow.py --level $(1) --logs $(2) --reports $(3) \
  --messages $(FLOW_MESSAGES) --pending $(FLOW_PENDING) --corners $(FLOW_CORNERS) $(4)

# Run the check on copies of the top's run, each with one miss put in
FLOW_SELFTEST := $(VERIFY_BUILD)/flow_check_selftest
flow-check-selftest:
	$(PYTHON) tests/flow/check_flow_selftest.py --level cle_top --logs $(FLOW_CHECK_TOP_LOGS) \
	  --reports $(FLOW_CHECK_TOP_REPORTS) --messages $(FLOW_MESSAGES) --pending $(FLOW_PENDING) \
	  --corners $(FLOW_CORNERS) --session-log 5_4_eco:5_3_fillcell --work $(FLOW_SELFTEST)

# Run the check on copies of the top's run, each with a case's log excerpt
# added: a warning of a narrowed row on another net must fail the check
FLOW_CASES := tests/cases/flow_ring_outside tests/cases/flow_rings_several
FLOW_CASE_WORK := $(VERIFY_BUILD)/flow_check_cases
flow-check-cases:
	$(PYTHON) tests/flow/check_flow_cases.py --level cle_top --logs $(FLOW_CHECK_TOP_LOGS) \
	  --reports $(FLOW_CHECK_TOP_REPORTS) --messages $(FLOW_MESSAGES) --pending $(FLOW_PENDING) \
	  --corners $(FLOW_CORNERS) --session-log 5_4_eco:5_3_fillcell --work $(FLOW_CASE_WORK) \
	  $(addprefix --case ,$(FLOW_CASES))

flow-check: flow-check-selftest flow-check-cases
	status=0; \
	$(call flow_check,cle_part,$(FLOW_CHECK_PART_LOGS),$(FLOW_CHECK_PART_REPORTS)) || status=1; \
	$(call flow_check,cle_top,$(FLOW_CHECK_TOP_LOGS),$(FLOW_CHECK_TOP_REPORTS),--session-log 5_4_eco:5_3_fillcell) || status=1; \
	exit $$status
