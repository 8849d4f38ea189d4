# Team tools: synthesis, place and route, simulation, equivalence

# Synthesis
SYNTH := gatesyn $(CURDIR)/tools/synth.tcl
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)

# Place and route: every layout stage is an OpenROAD Tcl script, pinned to eight cores so runs repeat
PNR_CPUS ?= 7-14
PNR := taskset -c $(PNR_CPUS) laypnr -exit
PNR_VERSION := $(shell laypnr -version 2>/dev/null | head -1)
export STAGE_HOOKS := $(CURDIR)/tools/hooks
PNR_HOOKS := $(sort $(wildcard tools/hooks/*.tcl))

# Simulation, four-state
SIM := poppy sim
SIM_SEED ?= 1

# Equivalence
EQUIV := eqcheck
