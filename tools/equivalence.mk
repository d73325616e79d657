# Equivalence of a layout netlist with the RTL

EQ_EXE ?= eqcheck
EQ_THREADS ?= 4
EQ_BUDGET_S ?= 3600
EQ_JOB_SCRIPT := $(abspath $(TOOLS_DIR)eqcheck_job.py)

# Netlist of a layout database, fill, tap and decap cells left out
# $(call eq_netlist,DATABASE,NETLIST)
eq_netlist = NETLIST_DB=$(1) NETLIST_FILE=$(2) $(PNR_CMD) -threads $(EQ_THREADS) scripts/write_netlist.tcl

# Copy the stages of synthesis as hints, each with the black boxes' ports
# The stages instantiate the boxes without declaring them, and eqcheck leaves a
# stage out where a module is defined nowhere. Packed stages take the ports as a
# gzip member of their own.
# $(call eq_copy_stages,STAGES,COPY,BOXES)
define eq_copy_stages
cp -r $(realpath $(1)) $(2)
	for stage in $(2)/*.v; do [ ! -e "$$stage" ] || cat $(3) >> "$$stage"; done
	for stage in $(2)/*.v.gz; do [ ! -e "$$stage" ] || gzip -c $(3) >> "$$stage"; done
endef

# Reference, netlist copy and job in the working folder, then the proof
# eqcheck refuses paths through links and inputs in its own folder, so WORK is a
# real path and the inputs go to WORK/in. Only exit 0 is a proof: 1 is a
# difference and 2 no answer, and both fail the target.
# $(call eq_prove,WORK,TOP,NETLIST,LIBS,REF_OPTIONS,SOURCES,CLOCKS,CONSTANTS,REMOVED_PORTS,HINTS)
define eq_prove
	rm -rf $(1)/in $(1)/job.yaml $(1)/report.json $(1)/eqcheck.log
	mkdir -p $(1)/in
	$(SYNTH_EXE) ref --top $(2) $(addprefix --lib ,$(4)) $(5) --ignore-assertions \
	  $(addprefix --remove-port ,$(9)) --threads $(EQ_THREADS) \
	  --findings $(1)/in/$(2).findings -o $(1)/in/$(2).ref.v $(6)
	$(if $(10),$(call eq_copy_stages,$(10),$(1)/in/stages,$(1)/in/$(2).ref.v.boxes))
	$(PYTHON) $(EQ_JOB_SCRIPT) --work $(1) --top $(2) --netlist $(3) --reference $(1)/in/$(2).ref.v \
	  $(addprefix --lib ,$(4)) $(addprefix --clock ,$(7)) $(addprefix --constant ,$(8)) \
	  $(addprefix --remove-port ,$(9)) $(if $(10),--hints $(1)/in/stages) \
	  --threads $(EQ_THREADS) --budget $(EQ_BUDGET_S)
	cd $(1) && $(EQ_EXE) --config job.yaml 2>&1 | tee $(1)/eqcheck.out; \
	  status=$${PIPESTATUS[0]}; grep -h 'Verdict:' $(1)/eqcheck.out | tail -1; \
	  echo "eqcheck exit $$status for $(2)"; test $$status -eq 0
endef
