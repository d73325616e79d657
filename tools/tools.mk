# Tool commands and their options

TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# Synthesis
SYNTH_EXE ?= gatesyn
SYNTH_SCRIPT ?= $(abspath $(TOOLS_DIR)synth.tcl)
SYNTH_CMD = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# Layout, run by OpenROAD-flow-scripts
PNR_EXE ?= /usr/local/bin/laypnr
PNR_CMD = $(PNR_EXE) -exit -no_splash

# Simulation of the unit benches, four-state
# $(call sim_run,TOP,PARAMETERS,SOURCES,PLUSARGS)
SIM_EXE ?= poppy
sim_run = $(SIM_EXE) sim --error-exit 1 --threads 1 -timeout 100000000 --top $(1) $(addprefix -G,$(2)) $(3) $(4)
