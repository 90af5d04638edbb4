# Tool commands of the flow

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FLOW_THREADS ?= 4

# Synthesis, a Tcl script that takes its settings from FLOW_* variables: $(call SYNTH,LOG)
SYNTH = gatesyn $(TOOLS_DIR)/synth.tcl > $(1) 2>&1

# Place and route, OpenROAD scripts, one tool run a stage: $(call PNR,SCRIPT,LOG)
PNR = laypnr -exit -no_init -no_splash -threads $(FLOW_THREADS) $(1) > $(2) 2>&1

# Simulation of file lists, exit 1 on a failed check
SIM = poppy sim

# Equivalence of a netlist with the RTL: $(call EQUIV,FOLDER,LOG)
EQUIV = $(TOOLS_DIR)/equiv.sh $(1) > $(2) 2>&1

# Tool versions
tool-versions:
	@gatesyn --version
	@laypnr --version
	@poppy --version
	@eqcheck --version
.PHONY: tool-versions
