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
# Activity of one scope as SAIF from tick FROM, the run cut off at tick TO, where it ends with status 1:
# $(call SIM_ACTIVITY,FILE,SCOPE,FROM,TO)
SIM_ACTIVITY = --activity $(1) --activity-scope $(2) --activity-from $(3) -timeout $(4)

# Equivalence
EQUIV := eqcheck
