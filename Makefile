# Granadilla-RAB build

TOP := granadilla_rab
FLOW := build/flow
SDC := constraints/$(TOP).sdc

include tools/tools.mk

# clk_core period in func and rail_off, read by the constraints; part of every stage key
# It defaults to the limits' period, so that the flow and the sign-off command always judge the same clock.
ifndef CORE_PERIOD_PS
CORE_PERIOD_PS := $(shell python3 scripts/core_period.py signoff/$(TOP).limits.toml)
endif
ifeq ($(strip $(CORE_PERIOD_PS)),)
$(error no clk_core period: scripts/core_period.py could not read signoff/$(TOP).limits.toml)
endif
export CORE_PERIOD_PS

# Sources
RTL_PACKAGE := rtl/rab_pkg.sv
RTL_FILES := $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))
MACRO_MODELS := $(sort $(wildcard rtl/macros/*.sv))
BENCH_FILES := $(sort $(wildcard tb/*_pkg.sv)) $(filter-out $(wildcard tb/*_pkg.sv),$(sort $(wildcard tb/*.sv)))
KIT_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_,SIMPLE_RVT_TT_201020.v SEQ_RVT_TT_220101.v)

# Inputs common to the layout stages
KIT := flow/settings/kit.tcl
LOAD := flow/load.tcl $(KIT) $(SDC) $(PNR_HOOKS)
GEOMETRY := flow/settings/floorplan.tcl flow/geometry.tcl
DOMAINS := flow/domains.tcl

.PHONY: all synth floorplan scan pdn place stitch cts groute droute eco final gds final-picture final-cells-picture bumps check-domains check-route picture scan-sim check-floorplan check-window-flags window-slack hold-census spare-picture model bench bench-period check-ordering check-ordering-fault check-handshake-skew check-handshake-skew-fault signoff-early FORCE
all: final gds final-picture final-cells-picture bumps

# Stage keys
# A stage reruns only when the key of its inputs changes: the key is a hash of their contents and of the
# tool version, and its file is rewritten only when the hash differs, so dates alone never rerun a stage.
define stage_key
	@mkdir -p $(@D)
	@{ echo "$(2) period $(CORE_PERIOD_PS)"; sha256sum $(filter-out FORCE,$(1)); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# $(call run_stage,NAME,COMMAND,INPUT): runs one stage into its folder, with its log and run time
define run_stage
	@rm -f $@
	@echo "$(1): running, log in $(@D)/$(1).log"
	@start=$$(date +%s); \
	env STAGE_DIR=$(abspath $(@D)) TOP=$(TOP) $(3) $(2) > $(@D)/$(1).log 2>&1 \
	    || { tail -30 $(@D)/$(1).log; echo "$(1): failed"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(@D)/runtime.txt
endef

# Synthesis
$(FLOW)/synth/inputs.key: $(RTL_FILES) tools/synth.tcl $(KIT) $(SDC) FORCE
	$(call stage_key,$^,$(SYNTH_VERSION))
$(FLOW)/synth/$(TOP).synth.v: $(FLOW)/synth/inputs.key
	$(call run_stage,synth,$(SYNTH),RTL_FILES="$(abspath $(RTL_FILES))")
synth: $(FLOW)/synth/$(TOP).synth.v

# Floorplan
$(FLOW)/floorplan/inputs.key: $(FLOW)/synth/$(TOP).synth.v flow/floorplan.tcl flow/macros.tcl flow/pins.tcl $(GEOMETRY) $(LOAD) FORCE
	$(call stage_key,$^,$(PNR_VERSION))
$(FLOW)/floorplan/$(TOP).odb: $(FLOW)/floorplan/inputs.key
	$(call run_stage,floorplan,$(PNR) flow/floorplan.tcl,STAGE_INPUT_NETLIST=$(abspath $(FLOW)/synth/$(TOP).synth.v))
floorplan: $(FLOW)/floorplan/$(TOP).odb

# Scan flop swap
$(FLOW)/scan/inputs.key: $(FLOW)/floorplan/$(TOP).odb flow/scan.tcl $(DOMAINS) $(LOAD) FORCE
	$(call stage_key,$^,$(PNR_VERSION))
$(FLOW)/scan/$(TOP).odb: $(FLOW)/scan/inputs.key
	$(call run_stage,scan,$(PNR) flow/scan.tcl,STAGE_INPUT_DB=$(abspath $(FLOW)/floorplan/$(TOP).odb))
scan: $(FLOW)/scan/$(TOP).odb

# Power grid
$(FLOW)/pdn/inputs.key: $(FLOW)/scan/$(TOP).odb flow/pdn.tcl flow/supply_mesh.tcl $(DOMAINS) $(GEOMETRY) $(LOAD) FORCE
	$(call stage_key,$^,$(PNR_VERSION))
$(FLOW)/pdn/$(TOP).odb: $(FLOW)/pdn/inputs.key
	$(call run_stage,pdn,$(PNR) flow/pdn.tcl,STAGE_INPUT_DB=$(abspath $(FLOW)/scan/$(TOP).odb))
pdn: $(FLOW)/pdn/$(TOP).odb

# Placement
$(FLOW)/place/inputs.key: $(FLOW)/pdn/$(TOP).odb flow/place.tcl flow/spares.tcl flow/clock_gates.tcl flow/settings/layout.tcl $(DOMAINS) $(GEOMETRY) $(LOAD) FORCE
	$(call stage_key,$^,$(PNR_VERSION))
$(FLOW)/place/$(TOP).odb: $(FLOW)/place/inputs.key
	$(call run_stage,place,$(PNR) flow/place.tcl,STAGE_INPUT_DB=$(abspath $(FLOW)/pdn/$(TOP).odb))
place: $(FLOW)/place/$(TOP).odb

# Scan stitching by location
LAYOUT := flow/settings/layout.tcl flow/report.tcl flow/clock_gates.tcl
$(FLOW)/stitch/inputs.key: $(FLOW)/place/$(TOP).odb flow/stitch.tcl flow/scan_chains.tcl $(LAYOUT) $(DOMAINS) $(GEOMETRY) $(LOAD) FORCE
	$(call stage_key,$^,$(PNR_VERSION))
$(FLOW)/stitch/$(TOP).odb: $(FLOW)/stitch/inputs.key
	$(call run_stage,stitch,$(PNR) flow/stitch.tcl,STAGE_INPUT_DB=$(abspath $(FLOW)/place/$(TOP).odb))
stitch: $(FLOW)/stitch/$(TOP).odb

# Clock tree and timing repair at both corners
$(FLOW)/cts/inputs.key: $(FLOW)/stitch/$(TOP).odb flow/cts.tcl flow/clock_tree.tcl flow/scan_chains.tcl $(LAYOUT) $(DOMAINS) $(GEOMETRY) $(LOAD) FORCE
	$(call stage_key,$^,$(PNR_VERSION))
$(FLOW)/cts/$(TOP).odb: $(FLOW)/cts/inputs.key
	$(call run_stage,cts,$(PNR) flow/cts.tcl,STAGE_INPUT_DB=$(abspath $(FLOW)/stitch/$(TOP).odb))
cts: $(FLOW)/cts/$(TOP).odb

# Global route with repair on the routes
$(FLOW)/groute/inputs.key: $(FLOW)/cts/$(TOP).odb flow/groute.tcl flow/clock_tree.tcl flow/scan_chains.tcl $(LAYOUT) $(DOMAINS) $(GEOMETRY) $(LOAD) FORCE
	$(call stage_key,$^,$(PNR_VERSION))
$(FLOW)/groute/$(TOP).odb: $(FLOW)/groute/inputs.key
	$(call run_stage,groute,$(PNR) flow/groute.tcl,STAGE_INPUT_DB=$(abspath $(FLOW)/cts/$(TOP).odb))
groute: $(FLOW)/groute/$(TOP).odb

# Detailed route
$(FLOW)/droute/inputs.key: $(FLOW)/groute/$(TOP).odb flow/droute.tcl $(LAYOUT) $(GEOMETRY) $(LOAD) FORCE
	$(call stage_key,$^,$(PNR_VERSION))
$(FLOW)/droute/$(TOP).odb: $(FLOW)/droute/inputs.key
	$(call run_stage,droute,$(PNR) flow/droute.tcl,STAGE_INPUT_DB=$(abspath $(FLOW)/groute/$(TOP).odb))
droute: $(FLOW)/droute/$(TOP).odb

# Timing repair on the routed design
$(FLOW)/eco/inputs.key: $(FLOW)/droute/$(TOP).odb flow/eco.tcl flow/clock_tree.tcl flow/scan_chains.tcl $(LAYOUT) $(DOMAINS) $(GEOMETRY) $(LOAD) FORCE
	$(call stage_key,$^,$(PNR_VERSION))
$(FLOW)/eco/$(TOP).odb: $(FLOW)/eco/inputs.key
	$(call run_stage,eco,$(PNR) flow/eco.tcl,STAGE_INPUT_DB=$(abspath $(FLOW)/droute/$(TOP).odb))
eco: $(FLOW)/eco/$(TOP).odb

# Fill, extracted timing, final database, DEF and netlist
$(FLOW)/final/inputs.key: $(FLOW)/eco/$(TOP).odb flow/final.tcl $(LAYOUT) $(DOMAINS) $(GEOMETRY) $(LOAD) FORCE
	$(call stage_key,$^,$(PNR_VERSION))
$(FLOW)/final/$(TOP).odb: $(FLOW)/final/inputs.key
	$(call run_stage,final,$(PNR) flow/final.tcl,STAGE_INPUT_DB=$(abspath $(FLOW)/eco/$(TOP).odb))
final: $(FLOW)/final/$(TOP).odb

# GDS merged from the final DEF and the kit's cell layouts
$(FLOW)/final/$(TOP).gds: $(FLOW)/final/$(TOP).odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(FLOW)/final/$(TOP).def $@ > $(FLOW)/final/gds.log 2>&1 \
	    || { tail -20 $(FLOW)/final/gds.log; exit 1; }
gds: $(FLOW)/final/$(TOP).gds

# Final layout picture
$(FLOW)/final/$(TOP).png: $(FLOW)/final/$(TOP).odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(FLOW)/final/$(TOP).def) PICTURE_PNG=$(abspath $@) \
	    openroad -no_splash -exit flow/picture.tcl > $(FLOW)/final/picture.log 2>&1
final-picture: $(FLOW)/final/$(TOP).png

# Placement picture of the final layout: cells and macros without wires
$(FLOW)/final/$(TOP)_cells.png: $(FLOW)/final/$(TOP).odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_CELLS=1 PICTURE_DEF=$(abspath $(FLOW)/final/$(TOP).def) PICTURE_PNG=$(abspath $@) \
	    openroad -no_splash -exit flow/picture.tcl > $(FLOW)/final/picture_cells.log 2>&1
final-cells-picture: $(FLOW)/final/$(TOP)_cells.png

# Floorplan picture of the final layout with the spare islands
$(FLOW)/final/$(TOP)_spares.png: $(FLOW)/final/$(TOP).odb scripts/spare_picture.py
	$(PYTHON_EXE) scripts/spare_picture.py $(FLOW)/final/$(TOP).def $@
spare-picture: $(FLOW)/final/$(TOP)_spares.png

# Bump feed points for the IR analysis, from the final grid
signoff/$(TOP).bumps.toml: $(FLOW)/final/$(TOP).odb scripts/bump_sources.tcl
	env STAGE_INPUT_DB=$(abspath $(FLOW)/final/$(TOP).odb) BUMPS_TOML=$(abspath $@) TOP=$(TOP) \
	    $(PNR) scripts/bump_sources.tcl > $(FLOW)/final/bumps.log 2>&1 || { tail -20 $(FLOW)/final/bumps.log; exit 1; }
bumps: signoff/$(TOP).bumps.toml

# Clock and repair buffers held to their power domains, and every cell to the rails of its supply
check-domains: $(FLOW)/final/$(TOP).odb
	env STAGE_INPUT_DB=$(abspath $(FLOW)/final/$(TOP).odb) TOP=$(TOP) $(PNR) scripts/check_domains.tcl

# Layout picture of the placed design
$(FLOW)/place/$(TOP).png: $(FLOW)/place/$(TOP).odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(FLOW)/place/$(TOP).def) PICTURE_PNG=$(abspath $@) \
	    openroad -no_splash -exit flow/picture.tcl > $(FLOW)/place/picture.log 2>&1
picture: $(FLOW)/place/$(TOP).png

# Floorplan and scan targets held against the placed design
check-floorplan: $(FLOW)/stitch/$(TOP).odb
	env STAGE_DIR=$(abspath $(FLOW)/stitch) TOP=$(TOP) STAGE_INPUT_DB=$(abspath $(FLOW)/stitch/$(TOP).odb) \
	    $(PNR) scripts/check_floorplan.tcl

# Routed design held to the gate of continuous integration, clock-pin slew included
check-route: $(FLOW)/final/$(TOP).odb
	env STAGE_INPUT_DB=$(abspath $(FLOW)/final/$(TOP).odb) ROUTER_DRC=$(abspath $(FLOW)/eco/drc.rpt) TOP=$(TOP) \
	    $(PNR) scripts/check_route.tcl

# Window flag copies of the write path, each with a gate of its own, in the synthesized and final netlists
check-window-flags: $(FLOW)/synth/$(TOP).synth.v
	python3 scripts/window_flags.py $(FLOW)/synth/$(TOP).synth.v --need 8
	@if [ -f $(FLOW)/final/$(TOP).v ]; then \
	    python3 scripts/window_flags.py $(FLOW)/final/$(TOP).v --reference $(FLOW)/synth/$(TOP).synth.v --need 8; fi

# Worst setup slack of the window registers in the flow's timing; WINDOW_DB picks another final database
WINDOW_DB ?= $(FLOW)/final/$(TOP).odb
window-slack:
	env STAGE_DIR=$(abspath $(dir $(WINDOW_DB))) TOP=$(TOP) STAGE_INPUT_DB=$(abspath $(WINDOW_DB)) \
	    $(PNR) scripts/window_slack.tcl 2>&1 | grep -A13 "^family"

# Hold buffers of a final database by the family of the path each one serves; HOLD_DB picks another database
HOLD_DB ?= $(FLOW)/final/$(TOP).odb
HOLD_REPORT ?= $(FLOW)/final/hold_census.rpt
hold-census:
	@mkdir -p $(dir $(HOLD_REPORT))
	env STAGE_DIR=$(abspath $(dir $(HOLD_REPORT))) TOP=$(TOP) STAGE_INPUT_DB=$(abspath $(HOLD_DB)) \
	    HOLD_CENSUS=$(abspath $(HOLD_REPORT)) $(PNR) scripts/hold_census.tcl

# Constraints and taps before routing
signoff-early: $(FLOW)/place/$(TOP).odb
	signoff run signoff/$(TOP).toml --early $(FLOW)/place/$(TOP).def

# Scan shift simulation of the stitched netlist; SCAN_CUT=N cuts chain N to see the check fail
SCAN_NETLIST ?= $(FLOW)/stitch/$(TOP).v
SCAN_CHAINS ?= $(FLOW)/stitch/$(TOP).chains
SCAN_RUN := $(FLOW)/scan_shift/$(basename $(notdir $(SCAN_NETLIST)))$(if $(SCAN_CUT),_cut$(SCAN_CUT))
scan-sim: $(FLOW)/stitch/$(TOP).odb
	scripts/scan_shift_inputs.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_RUN) $(SCAN_CUT)
	$(SIM) -I $(SCAN_RUN) -nospecify -f $(SCAN_RUN)/files.f --top scan_shift_tb --seed $(SIM_SEED) \
	    > $(SCAN_RUN)/sim.log 2>&1 || { grep "^SCAN" $(SCAN_RUN)/sim.log; tail -5 $(SCAN_RUN)/sim.log; exit 1; }
	@grep "^SCAN" $(SCAN_RUN)/sim.log
	@tail -5 $(SCAN_RUN)/sim.log | grep -q "^SCAN PASS" || { echo "scan shift: no pass line in $(SCAN_RUN)/sim.log"; exit 1; }

# Protocol models
MODELS := $(sort $(wildcard model/*.m))
model:
	$(MAKE) -C model model

# Testbench on the RTL
bench:
	@test -n "$(BENCH_FILES)" || { echo "bench: no testbench in tb/"; exit 1; }
	@mkdir -p build/bench
	$(SIM) -I tb -nospecify $(addprefix -v ,$(KIT_MODELS)) $(RTL_FILES) $(MACRO_MODELS) $(BENCH_FILES) \
	    --top $(TOP)_tb --seed $(SIM_SEED) > build/bench/sim.log 2>&1 || { tail -20 build/bench/sim.log; exit 1; }
	@grep "^BENCH" build/bench/sim.log
	@# The simulator ends with status 0 after a failed test, so the verdict is read from the log.
	@grep -qx "BENCH PASS" build/bench/sim.log && ! grep -q "BENCH FAIL" build/bench/sim.log \
	    || { echo "bench: no BENCH PASS, or a BENCH FAIL, in build/bench/sim.log"; exit 1; }

# Every testbench run of design.json at other clk_core periods, in ns
BENCH_PERIODS ?= 0.714 0.666 0.625 0.800
bench-period:
	scripts/bench_period.sh $(BENCH_PERIODS)

# Drain reads held against bank writes in flight, in the testbench runs on the RTL
ORDERING := build/ordering
ORDERING_TESTS ?= workload latency random power reset_core reset_pm reset_both config limits directed stream
ordering_sim = $(SIM) -I tb -nospecify $(addprefix -v ,$(KIT_MODELS)) $(1) -f tb/bench.f -f tests/ordering/ordering.f \
    --top $(TOP)_tb --seed $(SIM_SEED)

check-ordering:
	@test -n "$(BENCH_FILES)" || { echo "check-ordering: no testbench in tb/"; exit 1; }
	ORDERING_SIM="$(call ordering_sim,$(RTL_FILES) $(MACRO_MODELS))" \
	    tests/ordering/run_ordering.sh pass $(ORDERING)/rtl $(ORDERING_TESTS)

# The same runs on RTL whose east banks (12 to 15) reach their macros ORDERING_LATE_STAGES edges late; the ordering assertion must fire
ORDERING_LATE_STAGES ?= 1
ORDERING_FAULT := $(ORDERING)/late_east_banks_$(ORDERING_LATE_STAGES)
check-ordering-fault:
	rm -rf $(ORDERING_FAULT)
	mkdir -p $(ORDERING_FAULT)
	cp -r rtl $(ORDERING_FAULT)/rtl
	python3 tests/ordering/make_late_east_banks.py --stages $(ORDERING_LATE_STAGES) \
	    rtl/rab_bank_array.sv $(ORDERING_FAULT)/rtl/rab_bank_array.sv
	ORDERING_SIM="$(call ordering_sim,$(addprefix $(ORDERING_FAULT)/,$(RTL_FILES) $(MACRO_MODELS)))" \
	    tests/ordering/run_ordering.sh fault $(ORDERING_FAULT)/run $(ORDERING_TESTS)

# Power handshake with its four crossings skewed against each other, on the handshake modules of the RTL
HANDSHAKE_SKEW := build/handshake_skew
handshake_skew_sim = $(SIM) $(addprefix $(1)/,rab_sync.sv rab_reset_sync.sv rab_pm_if.sv rab_power_ctrl.sv) \
    tests/handshake_skew/handshake_skew_tb.sv --top handshake_skew_tb --seed $(SIM_SEED)

check-handshake-skew:
	@mkdir -p $(HANDSHAKE_SKEW)/rtl
	$(call handshake_skew_sim,rtl) > $(HANDSHAKE_SKEW)/rtl/sim.log 2>&1 \
	    || { grep -m 20 -e "^ERROR" -e "FAIL" $(HANDSHAKE_SKEW)/rtl/sim.log; tail -3 $(HANDSHAKE_SKEW)/rtl/sim.log; exit 1; }
	@grep -e "^case [12][a-f]*:" -e "^handshake skew:" $(HANDSHAKE_SKEW)/rtl/sim.log || true
	@tail -n 1 $(HANDSHAKE_SKEW)/rtl/sim.log | grep -qx "HANDSHAKE SKEW PASS" \
	    || { echo "check-handshake-skew: $(HANDSHAKE_SKEW)/rtl/sim.log does not end in HANDSHAKE SKEW PASS"; exit 1; }
	@echo "HANDSHAKE SKEW PASS"

# The same bench on RTL whose clk_pm request synchronizer is cleared by rst_pm_n alone again; it must fail there,
# in case 1 at each of the three skews
HANDSHAKE_SKEW_FAULT := $(HANDSHAKE_SKEW)/request_sync_pm_reset
check-handshake-skew-fault:
	rm -rf $(HANDSHAKE_SKEW_FAULT)
	mkdir -p $(HANDSHAKE_SKEW_FAULT)
	cp -r rtl $(HANDSHAKE_SKEW_FAULT)/rtl
	sed '/rab_sync u_request_sync (/,/);/s/\.rst_n(rst_both_sync_n)/.rst_n(rst_sync_n)/' rtl/rab_pm_if.sv \
	    > $(HANDSHAKE_SKEW_FAULT)/rtl/rab_pm_if.sv
	@test "$$(diff rtl/rab_pm_if.sv $(HANDSHAKE_SKEW_FAULT)/rtl/rab_pm_if.sv | grep -c '^>')" -eq 1 \
	    || { echo "check-handshake-skew-fault: the request synchronizer's reset was not found in rtl/rab_pm_if.sv"; exit 1; }
	! $(call handshake_skew_sim,$(HANDSHAKE_SKEW_FAULT)/rtl) > $(HANDSHAKE_SKEW_FAULT)/sim.log 2>&1 \
	    || { echo "check-handshake-skew-fault: the bench passed on the fault, log in $(HANDSHAKE_SKEW_FAULT)/sim.log"; exit 1; }
	@grep -e "^case [12][a-f]*: " -e "^HANDSHAKE SKEW" $(HANDSHAKE_SKEW_FAULT)/sim.log || true
	@grep -q "^HANDSHAKE SKEW FAIL: .* 0 did not run" $(HANDSHAKE_SKEW_FAULT)/sim.log \
	    || { echo "check-handshake-skew-fault: no verdict after every case, log in $(HANDSHAKE_SKEW_FAULT)/sim.log"; exit 1; }
	@for skew in 800 1200 4000; do \
	    grep -q "^case 1 ready+$$skew phase .*: FAIL" $(HANDSHAKE_SKEW_FAULT)/sim.log \
	        || { echo "check-handshake-skew-fault: case 1 passed at every phase with the ready crossing $$skew ps late"; exit 1; }; \
	done
	@echo "HANDSHAKE SKEW FAULT PASS: the bench fails on the request synchronizer cleared by rst_pm_n alone"

FORCE:

# Equivalence of the netlists with the RTL
include tools/equiv.mk

# Continuous integration
include ci.mk

# Sign-off and the own checks of the final layout
include signoff.mk
include views.mk
include eco.mk
include mutants.mk

# Path census and workload power at the period of CORE_PERIOD_PS
include census.mk
