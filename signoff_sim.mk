# Scan and four-state simulation checks

CHECKS_BUILD = $(abspath $(BUILD))/checks
SCAN_BUILD = $(CHECKS_BUILD)/scan
XCHECK_BUILD = $(CHECKS_BUILD)/xcheck

# Routed netlists and the stitch logs that give each chain's length
PART_NETLIST ?= $(PART_RESULTS)/6_final.v
TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
PART_STITCH_LOG ?= $(PART_DIR)/logs/asap7/cle_part/base/3_1_place_gp_skip_io.log
TOP_STITCH_LOG ?= $(TOP_DIR)/logs/asap7/cle_top/base/3_1_place_gp_skip_io.log

# Models
KIT_VERILOG = $(PLATFORM_DIR)/verilog
KIT_CELLS = $(sort $(wildcard $(KIT_VERILOG)/stdcell/asap7sc7p5t_*.v))
KIT_MEMORIES = $(KIT_VERILOG)/fakeram_256x128.v $(KIT_VERILOG)/fakeram7_256x256.v
BENCH_MEMORIES = tb/cells/fakeram_256x128.v tb/cells/fakeram7_256x256.v
PLL_MODEL = tb/cle_pll_pkg.sv tb/cle_pll_model.sv
CELL_LIST = $(CHECKS_BUILD)/cells/cells.f

.PHONY: scan-shift scan-shift-part scan-shift-top scan-shift-selftest x-check x-check-rtl x-check-top

# Cell models of all three thresholds
# The kit models only its RVT cells. LVT and SLVT cells have the same function,
# so renamed run-time copies stand in for them, without the UDPs that the RVT
# files already define.
$(CELL_LIST): $(KIT_CELLS)
	test -n "$(KIT_CELLS)" || { echo "cells: no cell models in $(KIT_VERILOG)/stdcell"; exit 1; }
	mkdir -p $(@D)
	for model in $(KIT_CELLS); do \
	  for flavor in L SL; do \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$flavor'/g' $$model \
	      | awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' \
	      > $(@D)/$$(basename $$model .v)_$$flavor.v; \
	  done; \
	done
	ls $(KIT_CELLS) $(@D)/*_L.v $(@D)/*_SL.v > $@

# Chains traced from scan_in to scan_out in the netlists
# The capture flops are core registers whose reset values the register table
# gives: CTRL resets to 0 and OCCASION to 0x1100 (SUBBANDS 17, SYMBOLS-1 0).
# run must rise from 0 once a request has been seen (u_req_sync) and not yet
# acknowledged (acc_ack).
SCAN_CAPTURE_FLOPS = \
  'hold0=^\\u_regs\.cfg_(hold|symbols\[[01]\]|subbands\[[123]\])\$$' \
  'hold1=^\\u_regs\.cfg_subbands\[[04]\]\$$' \
  'rise=^\\u_regs\.run\$$' \
  'load0=^\\u_regs\.acc_ack\$$' \
  'load1=^\\u_regs\.u_req_sync\.settle\$$'

# SCAN_SPLICED names the spare flops that a metal-only ECO splices into the top's chains.
SCAN_SPLICED ?=
scan_trace = $(PYTHON) tests/scan/scan_chains.py $$(sed 's/^/--cells /' $(CELL_LIST)) \
  $(addprefix --cells ,$(KIT_MEMORIES) $(PLL_STUB)) --spare-prefix spare_

# The stitch logs hold run times, so a placement run again always retraces the chains.
$(SCAN_BUILD)/cle_part.chains: $(call content,$(PART_NETLIST) $(PART_STITCH_LOG) tests/scan/scan_chains.py $(CELL_LIST))
	mkdir -p $(@D)
	$(scan_trace) --top cle_part --netlist $(PART_NETLIST) --chains 4 \
	  --stitch-log cle_part=$(PART_STITCH_LOG) --out $@ --report $(@:.chains=.report)

$(SCAN_BUILD)/cle_top.chains: $(call content,$(TOP_NETLIST) $(PART_NETLIST) $(TOP_STITCH_LOG) $(PART_STITCH_LOG) \
    tests/scan/scan_chains.py $(CELL_LIST))
	mkdir -p $(@D)
	$(scan_trace) --top cle_top --netlist $(TOP_NETLIST) --netlist $(PART_NETLIST) --chains 20 $(addprefix --spliced ,$(SCAN_SPLICED)) \
	  --stitch-log cle_top=$(TOP_STITCH_LOG) --stitch-log cle_part=$(PART_STITCH_LOG) \
	  $(addprefix --target ,$(SCAN_CAPTURE_FLOPS)) --out $@ --report $(@:.chains=.report)

# Shift runs on the netlists
SCAN_PART_SOURCES = -f $(CELL_LIST) $(KIT_MEMORIES) $(PART_NETLIST) tests/scan/scan_shift_tb.sv
SCAN_TOP_SOURCES = -f $(CELL_LIST) $(KIT_MEMORIES) $(PLL_MODEL) $(TOP_NETLIST) $(PART_NETLIST) tests/scan/scan_shift_tb.sv

# $(call scan_run,LABEL,TOP,SOURCES,PLUSARGS,LOG)
define scan_run
	@echo "scan-shift: $(1)"
	@start=$$(date +%s); \
	  $(call sim_netlist_run,scan_shift_tb,TOP=$(2),$(3),$(4)) 2>&1 | tee $(5) \
	  | grep --line-buffered -E 'scan:|ERROR|SCAN SHIFT'; status=$${PIPESTATUS[0]}; \
	  echo "scan-shift: $(1) ran $$(( $$(date +%s) - start )) s, log $(5)"; \
	  if [ $$status -ne 0 ] || ! grep -qx 'SCAN SHIFT PASS' $(5); then echo "scan-shift: $(1) FAIL"; exit 1; fi
endef

scan-shift: scan-shift-part scan-shift-top

scan-shift-part: $(SCAN_BUILD)/cle_part.chains $(CELL_LIST)
	$(call scan_run,cle_part,0,$(SCAN_PART_SOURCES),+chains=$<,$(SCAN_BUILD)/cle_part_shift.log)

scan-shift-top: $(SCAN_BUILD)/cle_top.chains $(CELL_LIST)
	$(call scan_run,cle_top,1,$(SCAN_TOP_SOURCES),+chains=$<,$(SCAN_BUILD)/cle_top_shift.log)

# Bad inputs that the scan check must fail on
# $(call scan_must_fail,LABEL,TOP,SOURCES,PLUSARGS,LOG)
define scan_must_fail
	@echo "scan-shift-selftest: $(1)"
	@$(call sim_netlist_run,scan_shift_tb,TOP=$(2),$(3),$(4)) > $(5) 2>&1; status=$$?; \
	  grep -m 3 -E 'ERROR' $(5); \
	  if [ $$status -eq 0 ] || ! grep -qx 'SCAN SHIFT FAIL' $(5); then \
	    echo "scan-shift-selftest: $(1) did not fail in the bench's checks, see $(5)"; exit 1; fi; \
	  echo "scan-shift-selftest: $(1) failed, as it must"
endef

SELFTEST = $(SCAN_BUILD)/selftest
SELFTEST_CUT_SOURCES = -f $(CELL_LIST) $(KIT_MEMORIES) $(SELFTEST)/cle_part_cut.v tests/scan/scan_shift_tb.sv

scan-shift-selftest: $(SCAN_BUILD)/cle_part.chains $(SCAN_BUILD)/cle_top.chains $(CELL_LIST)
	mkdir -p $(SELFTEST)

# Expect chain 2 one flop longer than it is
	awk '$$1 == "chain" && $$2 == 2 {$$3 = $$3 + 1} {print}' $(SCAN_BUILD)/cle_part.chains > $(SELFTEST)/long.chains
	$(call scan_must_fail,cle_part with chain 2 expected one flop longer,0,$(SCAN_PART_SOURCES),+chains=$(SELFTEST)/long.chains,$(SELFTEST)/long.log)

# Cut chain 1 by tying one scan input low, then trace and shift it
	$(scan_trace) --top cle_part --netlist $(PART_NETLIST) --chains 4 --break-link 1:2900 \
	  --break-out $(SELFTEST)/cle_part_cut.v --out $(SELFTEST)/uncut.chains --report $(SELFTEST)/uncut.report
	@echo "scan-shift-selftest: tracing the cut netlist"
	@if $(scan_trace) --top cle_part --netlist $(SELFTEST)/cle_part_cut.v --chains 4 \
	    --out $(SELFTEST)/cut.chains --report $(SELFTEST)/cut.report > $(SELFTEST)/cut_trace.log 2>&1; then \
	  echo "scan-shift-selftest: the tracer passed a cut chain"; exit 1; fi; \
	  grep ERROR $(SELFTEST)/cut_trace.log; echo "scan-shift-selftest: the tracer failed, as it must"
	$(call scan_must_fail,cle_part with the scan input of chain 1 position 2900 tied low,0,$(SELFTEST_CUT_SOURCES),+chains=$(SCAN_BUILD)/cle_part.chains,$(SELFTEST)/cut.log)

# Name a spliced spare flop that the released top leaves tied off
	@echo "scan-shift-selftest: tracing the top with a splice that it does not hold"
	@if $(scan_trace) --top cle_top --netlist $(TOP_NETLIST) --netlist $(PART_NETLIST) --chains 20 \
	    --spliced spare_15_flop_26 --stitch-log cle_top=$(TOP_STITCH_LOG) --stitch-log cle_part=$(PART_STITCH_LOG) \
	    --out $(SELFTEST)/spliced.chains --report $(SELFTEST)/spliced.report > $(SELFTEST)/spliced_trace.log 2>&1; then \
	  echo "scan-shift-selftest: the tracer passed a splice that the netlist does not hold"; exit 1; fi; \
	  grep ERROR $(SELFTEST)/spliced_trace.log; echo "scan-shift-selftest: the tracer failed, as it must"

# Keep the core reset asserted, so that the last capture takes reset values
	$(call scan_must_fail,cle_top with the core reset held through the last capture,1,$(SCAN_TOP_SOURCES),+chains=$(SCAN_BUILD)/cle_top.chains +keep_core_reset,$(SELFTEST)/reset.log)

# Four-state runs from an unknown start, on the RTL and on the routed netlists
# The kit's memory models OR a written word into the old one, so the occasion's
# record could not match with them: the bench's own memory models stand in.
XPROP_BENCH ?= tests/xprop/cle_xprop_tb.sv
XCHECK_RTL_SOURCES = $(PLL_MODEL) $(wildcard tb/cells/*.v) $(RTL_FILES) $(XPROP_BENCH)
XCHECK_TOP_SOURCES = -f $(CELL_LIST) $(BENCH_MEMORIES) $(PLL_MODEL) $(TOP_NETLIST) $(PART_NETLIST) \
  $(XPROP_BENCH)
# scan_out is left out of the netlist run. It carries the chains' last flops,
# which are data and mostly hold no reset, and it is defined only in shift,
# where scan-shift checks every bit of it.
XCHECK_TOP_PLUSARGS ?= +no_scan_out

# $(call xcheck_run,LABEL,COMMAND,LOG)
define xcheck_run
	@mkdir -p $(XCHECK_BUILD)
	@echo "x-check: $(1)"
	@start=$$(date +%s); \
	  $(2) 2>&1 | tee $(3) | grep --line-buffered -E 'xprop:|ERROR|XPROP'; status=$${PIPESTATUS[0]}; \
	  echo "x-check: $(1) ran $$(( $$(date +%s) - start )) s, log $(3)"; \
	  if [ $$status -ne 0 ] || ! grep -qx 'XPROP PASS' $(3); then echo "x-check: $(1) FAIL"; exit 1; fi
endef

x-check: x-check-rtl x-check-top

x-check-rtl:
	$(call xcheck_run,cle_top RTL,$(call sim_run,cle_xprop_tb,,$(XCHECK_RTL_SOURCES),),$(XCHECK_BUILD)/cle_top_rtl.log)

x-check-top: $(CELL_LIST)
	$(call xcheck_run,cle_top netlist,$(call sim_netlist_run,cle_xprop_tb,,$(XCHECK_TOP_SOURCES),$(XCHECK_TOP_PLUSARGS)),$(XCHECK_BUILD)/cle_top_netlist.log)
