# Flat timing and clock insertion delay across both levels

.PHONY: flat-timing insertion-delay

# Parasitics, one SPEF a corner (SS.spef, TT.spef, FF.spef)
# They default to the sign-off runs' own extraction. Point the folders elsewhere to time another extraction.
SIGNOFF_OUT ?= $(BUILD)/signoff
TOP_SPEF_DIR ?= $(SIGNOFF_OUT)/cle_top/parasitics
PART_SPEF_DIR ?= $(SIGNOFF_OUT)/cle_part/parasitics

CHECKS_DIR := $(BUILD)/checks
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF
INSERTION_CORNERS ?= SS TT FF
INSERTION_CAP_PS ?= 640
FLAT_THREADS ?= 4
FLAT_CMD ?= $(PNR_CMD) -threads $(FLAT_THREADS)

# Netlists of both levels
# They must be those of the layouts that gave the parasitics, or the annotation check fails.
FLAT_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
FLAT_PART_NETLIST ?= $(PART_RESULTS)/6_final.v

# Views and session settings
FLAT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLL_LEF)
lower_corner = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))
flat_env = FLAT_LEFS="$(FLAT_LEFS)" \
  FLAT_LIBS="$(call corner_libs,$(1)) $(SRAM_LIBS) $(call pll_lib,$(call lower_corner,$(1)))" \
  FLAT_TOP=cle_top FLAT_PART=cle_part \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) \
  FLAT_TOP_SPEF=$(TOP_SPEF_DIR)/$(1).spef FLAT_PART_SPEF=$(PART_SPEF_DIR)/$(1).spef

# Flat timing, one session a mode and corner
# Each session records its exit status, so that every session runs before the target fails.
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-timing-$(mode)-$(corner)))
.PHONY: $(FLAT_SESSIONS)

$(FLAT_SESSIONS): flat-timing-%:
	@mkdir -p $(CHECKS_DIR)/flat_timing
	@rm -f $(CHECKS_DIR)/flat_timing/$*.rc
	@echo "flat timing $*"
	@$(call flat_env,$(word 2,$(subst -, ,$*))) FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
	  FLAT_SDC=constraints/cle_top_$(word 1,$(subst -, ,$*)).sdc FLAT_REPORT=$(CHECKS_DIR)/flat_timing/$*.rpt \
	  $(FLAT_CMD) scripts/flat_timing.tcl > $(CHECKS_DIR)/flat_timing/$*.log 2>&1; \
	  echo $$? > $(CHECKS_DIR)/flat_timing/$*.rc
	@grep -E '^(flat |PASS|FAIL)' $(CHECKS_DIR)/flat_timing/$*.log || tail -5 $(CHECKS_DIR)/flat_timing/$*.log

flat-timing: $(FLAT_SESSIONS)
	@cat $(foreach session,$(FLAT_SESSIONS:flat-timing-%=%),$(CHECKS_DIR)/flat_timing/$(session).log) \
	  | grep -E '^(flat |PASS|FAIL)' > $(CHECKS_DIR)/flat_timing.txt || true
	@status=0; for session in $(FLAT_SESSIONS:flat-timing-%=%); do \
	  if [ "$$(cat $(CHECKS_DIR)/flat_timing/$$session.rc 2>/dev/null)" != 0 ]; then \
	    echo "flat timing $$session failed (log $(CHECKS_DIR)/flat_timing/$$session.log)"; status=1; fi; \
	done; exit $$status

# Clock insertion delay from the PLL output, in the functional mode, one session a corner
INSERTION_SESSIONS := $(foreach corner,$(INSERTION_CORNERS),insertion-delay-$(corner))
.PHONY: $(INSERTION_SESSIONS)

$(INSERTION_SESSIONS): insertion-delay-%:
	@mkdir -p $(CHECKS_DIR)/insertion_delay
	@rm -f $(CHECKS_DIR)/insertion_delay/$*.rc
	@echo "insertion delay $*"
	@$(call flat_env,$*) FLAT_SDC=constraints/cle_top_func.sdc \
	  INSERTION_CORNER=$* INSERTION_CLOCK=clk_core INSERTION_SOURCE=u_pll/CLKOUT INSERTION_CAP_PS=$(INSERTION_CAP_PS) \
	  INSERTION_SINK_CELLS="DFF* SDF* ASYNC_DFF* DLL* fakeram*" INSERTION_MUX_PIN=u_clock_reset.u_core_clock_mux.u_ao/Y INSERTION_PART_CLOCK=clk_core INSERTION_REPORT=$(CHECKS_DIR)/insertion_delay/$*.pins \
	  $(FLAT_CMD) scripts/insertion_delay.tcl > $(CHECKS_DIR)/insertion_delay/$*.log 2>&1; \
	  echo $$? > $(CHECKS_DIR)/insertion_delay/$*.rc
	@grep -E '^(sinks|insertion |clock gates|top sinks|PASS|FAIL)' $(CHECKS_DIR)/insertion_delay/$*.log || tail -5 $(CHECKS_DIR)/insertion_delay/$*.log

insertion-delay: $(INSERTION_SESSIONS)
	@cat $(foreach corner,$(INSERTION_CORNERS),$(CHECKS_DIR)/insertion_delay/$(corner).log) \
	  | grep -E '^(sinks|insertion |clock gates|top sinks|PASS|FAIL)' > $(CHECKS_DIR)/insertion_delay.txt || true
	@status=0; for corner in $(INSERTION_CORNERS); do \
	  if [ "$$(cat $(CHECKS_DIR)/insertion_delay/$$corner.rc 2>/dev/null)" != 0 ]; then \
	    echo "insertion delay $$corner failed (log $(CHECKS_DIR)/insertion_delay/$$corner.log)"; status=1; fi; \
	done; exit $$status

# Clock trunk stages at SS, from the bypass mux to each partition's clock pin
# It reuses the insertion delay session, so the trunk's ends are the split's.
.PHONY: clock-trunk
clock-trunk:
	@mkdir -p $(CHECKS_DIR)/clock_trunk
	@echo "clock trunk SS"
	@$(call flat_env,SS) FLAT_SDC=constraints/cle_top_func.sdc \
	  INSERTION_CORNER=SS INSERTION_CLOCK=clk_core INSERTION_SOURCE=u_pll/CLKOUT INSERTION_CAP_PS=$(INSERTION_CAP_PS) \
	  INSERTION_SINK_CELLS="DFF* SDF* ASYNC_DFF* DLL* fakeram*" INSERTION_MUX_PIN=u_clock_reset.u_core_clock_mux.u_ao/Y INSERTION_PART_CLOCK=clk_core \
	  INSERTION_REPORT=$(CHECKS_DIR)/clock_trunk/SS.pins TRUNK_REPORT=$(CHECKS_DIR)/clock_trunk/SS.stages \
	  $(FLAT_CMD) scripts/clock_trunk.tcl > $(CHECKS_DIR)/clock_trunk/SS.log 2>&1 \
	  || { tail -5 $(CHECKS_DIR)/clock_trunk/SS.log; exit 1; }
	@grep -E '^(insertion SS split|clock trunk|PASS|FAIL)' $(CHECKS_DIR)/clock_trunk/SS.log
	@$(PYTHON) scripts/clock_trunk_wires.py $(CHECKS_DIR)/clock_trunk/SS.stages $(TOP_RESULTS)/6_final.def \
	  | tee $(CHECKS_DIR)/clock_trunk/SS.wires

# Clock path stages at SS to the latest sink of each level and to named sinks
CLOCK_PATH_SINKS ?=
.PHONY: clock-path clock-levels clock-trial
clock-path:
	@mkdir -p $(CHECKS_DIR)/clock_path
	@echo "clock path SS"
	@$(call flat_env,SS) FLAT_SDC=constraints/cle_top_func.sdc \
	  INSERTION_CORNER=SS INSERTION_CLOCK=clk_core INSERTION_SOURCE=u_pll/CLKOUT INSERTION_CAP_PS=$(INSERTION_CAP_PS) \
	  INSERTION_SINK_CELLS="DFF* SDF* ASYNC_DFF* DLL* fakeram*" INSERTION_MUX_PIN=u_clock_reset.u_core_clock_mux.u_ao/Y INSERTION_PART_CLOCK=clk_core \
	  INSERTION_REPORT=$(CHECKS_DIR)/clock_path/SS.pins CLOCK_PATH_REPORT=$(CHECKS_DIR)/clock_path/SS.stages \
	  CLOCK_PATH_SINKS='$(CLOCK_PATH_SINKS)' \
	  $(FLAT_CMD) scripts/clock_path.tcl > $(CHECKS_DIR)/clock_path/SS.log 2>&1 \
	  || { tail -5 $(CHECKS_DIR)/clock_path/SS.log; exit 1; }
	@grep -E '^(insertion SS split|clock path|PASS|FAIL)' $(CHECKS_DIR)/clock_path/SS.log

# Clock sink arrivals by kind and tree levels of both levels, from the clock path run
clock-levels:
	@$(PYTHON) scripts/clock_sinks.py $(CHECKS_DIR)/clock_path/SS.pins --level top --level u_part1 \
	  | tee $(CHECKS_DIR)/clock_path/SS.sinks
	@$(PYTHON) scripts/clock_levels.py $(PART_RESULTS)/6_final.def clk_core \
	  --path $(CHECKS_DIR)/clock_path/SS.stages --level u_part1 > $(CHECKS_DIR)/clock_path/part.levels
	@$(PYTHON) scripts/clock_levels.py $(TOP_RESULTS)/6_final.def u_clock_reset.u_core_clock_mux.u_ao/Y \
	  --path $(CHECKS_DIR)/clock_path/SS.stages --level top > $(CHECKS_DIR)/clock_path/top.levels
	@grep -h -E '^clock (levels|cells|sinks|spare)' $(CHECKS_DIR)/clock_path/part.levels $(CHECKS_DIR)/clock_path/top.levels

# Clock tree trials of both levels, as built and with the spare flops off the tree
CLOCK_TRIAL_DIR ?= $(BUILD)/clock_trial
clock-trial:
	scripts/cts_trial.sh part $(BUILD) $(CLOCK_TRIAL_DIR)/part
	scripts/cts_trial.sh part $(BUILD) $(CLOCK_TRIAL_DIR)/part-spares-off $(BUILD) spares-off
	scripts/cts_trial.sh top $(BUILD) $(CLOCK_TRIAL_DIR)/top
	scripts/cts_trial.sh top $(BUILD) $(CLOCK_TRIAL_DIR)/top-spares-off $(BUILD) spares-off
