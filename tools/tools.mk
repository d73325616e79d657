# Tool commands and their options

TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# Synthesis
SYNTH_EXE ?= gatesyn
SYNTH_SCRIPT ?= $(abspath $(TOOLS_DIR)synth.tcl)
SYNTH_CMD = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# Layout, run by OpenROAD-flow-scripts
PNR_EXE ?= /usr/local/bin/laypnr
PNR_CMD = $(PNR_EXE) -exit -no_splash

# Clock tree options of laypnr's own
# The tree builder spends skew on timing unless -max_skew bounds it. The bound
# keeps each level's registers within 30 ps of one another.
PNR_CTS_ARGS = -no_inverters -max_skew 30

# Routed repair hook, on laypnr's own commands
PNR_ROUTE_REPAIR = $(abspath $(TOOLS_DIR)route_repair.tcl)

# Simulation of the unit benches, four-state
# $(call sim_run,TOP,PARAMETERS,SOURCES,PLUSARGS)
SIM_EXE ?= poppy
sim_run = $(SIM_EXE) sim --error-exit 1 --threads 1 -timeout 100000000 --top $(1) $(addprefix -G,$(2)) $(3) $(4)

# Gate-level runs of the routed netlists, four-state, with the cells' timing off
# $(call sim_netlist_run,TOP,PARAMETERS,SOURCES,PLUSARGS)
SIM_NETLIST_THREADS ?= 3
sim_netlist_run = $(SIM_EXE) sim --error-exit 1 --threads $(SIM_NETLIST_THREADS) -nospecify -timeout 10000000000 --top $(1) $(addprefix -G,$(2)) $(3) $(4)
