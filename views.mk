# Hand-off views of the routed block, each read back by the tool that consumes it

VIEWS := $(FLOW)/views
VIEW_CHECKS := $(VIEWS)/checks
VIEW_CORNERS := SS TT FF
VIEW_MODES := func rail_off shift
FINAL := $(FLOW)/final/$(TOP)
TIMER := taskset -c $(PNR_CPUS) sta -no_init -no_splash -exit

VIEW_FILES := $(addprefix $(VIEWS)/$(TOP),.odb .gds .upf .lef .v .pg.v) \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP).$(corner).lib $(VIEWS)/$(TOP).$(corner).spef) \
    $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(TOP).$(mode).sdc)
READ_BACKS := $(VIEW_CHECKS)/lef.rpt $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECKS)/liberty_$(corner).rpt) \
    $(foreach mode,$(VIEW_MODES),$(VIEW_CHECKS)/timing_$(mode).rpt) $(VIEW_CHECKS)/pg_netlist.rpt $(VIEW_CHECKS)/upf.rpt

.PHONY: views check-views-pg-fault check-views-upf-fault
views: $(VIEWS)/readback.rpt

# The model's constraints and the netlist's slack under them stay beside the views.
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECKS)/model_$(corner).sdc $(VIEW_CHECKS)/model_$(corner).rpt)

# $(call run_view,NAME,COMMAND,ENVIRONMENT): one session with its log, run time and peak memory; a failed
# session removes its target
define run_view
	@mkdir -p $(VIEW_CHECKS)
	@rm -f $@
	@echo "views: $(1), log in $(VIEW_CHECKS)/$(1).log"
	@env VIEWS_DIR=$(abspath $(VIEWS)) TOP=$(TOP) $(3) /usr/bin/time -f "$(1) %e s %M kB" -a -o $(VIEW_CHECKS)/runtime.txt \
	    $(2) > $(VIEW_CHECKS)/$(1).log 2>&1 \
	    || { tail -20 $(VIEW_CHECKS)/$(1).log; rm -f $@; echo "views: $(1) failed"; exit 1; }
endef

# Routed database and GDS as they are
$(VIEWS)/$(TOP).odb: $(FINAL).odb
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS)/$(TOP).gds: $(FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

# Power intent: the design's UPF, with the cells that layout added to a domain named in it
$(VIEWS)/$(TOP).upf: $(FINAL).odb upf/$(TOP).upf flow/views/upf.tcl
	$(call run_view,upf,$(PNR) flow/views/upf.tcl,VIEWS_INPUT_DB=$(abspath $(FINAL).odb) \
	    VIEW_SOURCE_UPF=$(abspath upf/$(TOP).upf))

# Abstract, netlists with and without supplies, and the port list that the abstract is held to
$(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).pg.v $(VIEW_CHECKS)/ports.txt &: $(FINAL).odb \
        flow/views/abstract.tcl flow/settings/floorplan.tcl flow/settings/layout.tcl $(KIT)
	$(call run_view,abstract,$(PNR) flow/views/abstract.tcl,VIEWS_INPUT_DB=$(abspath $(FINAL).odb))

# Parasitics of each corner. The kit's extraction rules hold one model, so the corners differ only in the
# last digits of their sums.
$(VIEWS)/$(TOP).%.spef: $(FINAL).odb flow/views/spef.tcl flow/settings/layout.tcl $(KIT)
	$(call run_view,spef_$*,$(PNR) flow/views/spef.tcl,VIEWS_INPUT_DB=$(abspath $(FINAL).odb) VIEW_CORNER=$*)

# Constraints of each mode
$(VIEWS)/$(TOP).%.sdc: $(FINAL).odb $(VIEWS)/$(TOP).SS.spef $(VIEWS)/$(TOP).FF.spef flow/views/sdc.tcl $(SDC) $(KIT)
	$(call run_view,sdc_$*,$(PNR) flow/views/sdc.tcl,VIEWS_INPUT_DB=$(abspath $(FINAL).odb) VIEW_MODE=$*)

# Timing model of each corner, one session a corner
$(VIEWS)/$(TOP).%.lib $(VIEW_CHECKS)/model_%.sdc $(VIEW_CHECKS)/model_%.rpt: $(FINAL).odb $(VIEWS)/$(TOP).%.spef \
        $(VIEWS)/$(TOP).func.sdc flow/views/model.tcl $(KIT)
	$(call run_view,model_$*,$(PNR) flow/views/model.tcl,VIEWS_INPUT_DB=$(abspath $(FINAL).odb) VIEW_CORNER=$*)

# Read-back of the abstract by the layout tool
$(VIEW_CHECKS)/lef.rpt: $(VIEWS)/$(TOP).lef $(VIEW_CHECKS)/ports.txt flow/views/check_lef.tcl flow/settings/floorplan.tcl $(KIT)
	$(call run_view,check_lef,$(PNR) flow/views/check_lef.tcl)

# Read-back of each timing model by the timer
$(VIEW_CHECKS)/liberty_%.rpt: $(VIEWS)/$(TOP).%.lib $(VIEW_CHECKS)/model_%.sdc $(VIEW_CHECKS)/model_%.rpt \
        $(VIEW_CHECKS)/ports.txt flow/views/check_liberty.tcl
	$(call run_view,check_liberty_$*,$(TIMER) flow/views/check_liberty.tcl,VIEW_CORNER=$*)

# Read-back of the netlist with every corner's SPEF under each mode's constraints. The functional mode is
# timed at all three corners, the others at the slow and fast corners of sign-off.
timing_corners = $(if $(filter func,$(1)),$(VIEW_CORNERS),SS FF)
$(VIEW_CHECKS)/timing_%.rpt: $(VIEWS)/$(TOP).%.sdc $(VIEWS)/$(TOP).v \
        $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP).$(corner).spef) flow/views/check_timing.tcl $(KIT)
	$(call run_view,check_timing_$*,$(TIMER) flow/views/check_timing.tcl,VIEW_SDC=$(abspath $<) \
	    VIEW_REPORT=$(abspath $@) VIEW_CORNERS="$(call timing_corners,$*)")

# Read-back of the power netlist against the UPF's domains, and of the UPF onto the power netlist, by the
# layout tool
POWER_READ := flow/views/power_intent.tcl $(KIT)
$(VIEW_CHECKS)/pg_netlist.rpt: $(VIEWS)/$(TOP).pg.v $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).upf \
        flow/views/check_pg_netlist.tcl $(POWER_READ)
	$(call run_view,check_pg_netlist,$(PNR) flow/views/check_pg_netlist.tcl)
$(VIEW_CHECKS)/upf.rpt: $(VIEWS)/$(TOP).upf $(VIEWS)/$(TOP).pg.v flow/views/check_upf.tcl $(POWER_READ)
	$(call run_view,check_upf,$(PNR) flow/views/check_upf.tcl)

# Both read-backs on bad inputs: each target passes only when its read-back fails and names the fault. The
# power netlist gets the first switched cell's power pin on VDD, and the UPF a switched domain of the data
# banks alone.
VIEW_FAULTS := $(FLOW)/views_faults
check-views-pg-fault: $(VIEWS)/$(TOP).pg.v $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).upf
	@rm -rf $(VIEW_FAULTS)/pg
	@mkdir -p $(VIEW_FAULTS)/pg
	ln -s $(abspath $(VIEWS)/$(TOP).v) $(abspath $(VIEWS)/$(TOP).upf) $(VIEW_FAULTS)/pg/
	python3 tests/faults/make_moved_supply_pin.py $(VIEWS)/$(TOP).pg.v $(VIEW_FAULTS)/pg/$(TOP).pg.v
	@if env VIEWS_DIR=$(abspath $(VIEW_FAULTS)/pg) TOP=$(TOP) $(PNR) flow/views/check_pg_netlist.tcl \
	    > $(VIEW_FAULTS)/pg/check.log 2>&1; then \
	    echo "PG NETLIST FAULT FAIL: the read-back passed a switched cell on VDD"; exit 1; fi
	@grep -m1 "^FAULT .* of PD_SW has its power pin VDD on VDD, not VDD_SW" $(VIEW_FAULTS)/pg/checks/pg_netlist.rpt \
	    || { echo "PG NETLIST FAULT FAIL: the read-back failed without naming the cell"; exit 1; }
	@echo "PG NETLIST FAULT PASS: the read-back fails on the switched cell on VDD"

check-views-upf-fault: $(VIEWS)/$(TOP).pg.v $(VIEWS)/$(TOP).upf
	@rm -rf $(VIEW_FAULTS)/upf
	@mkdir -p $(VIEW_FAULTS)/upf
	ln -s $(abspath $(VIEWS)/$(TOP).pg.v) $(VIEW_FAULTS)/upf/
	python3 tests/faults/make_domain_elements.py --domain PD_SW --elements u_switched/u_bank_array \
	    $(VIEWS)/$(TOP).upf $(VIEW_FAULTS)/upf/$(TOP).upf
	@if env VIEWS_DIR=$(abspath $(VIEW_FAULTS)/upf) TOP=$(TOP) $(PNR) flow/views/check_upf.tcl \
	    > $(VIEW_FAULTS)/upf/check.log 2>&1; then \
	    echo "UPF FAULT FAIL: the read-back passed a switched domain of the data banks alone"; exit 1; fi
	@grep -m1 "^FAULT domain PD_AO: [0-9]* cells not on VDD" $(VIEW_FAULTS)/upf/checks/upf.rpt \
	    || { echo "UPF FAULT FAIL: the read-back failed without naming the cells off their domain's supply"; exit 1; }
	@echo "UPF FAULT PASS: the read-back fails on the narrowed switched domain"

# Every view present and read back
$(VIEWS)/readback.rpt: $(VIEW_FILES) $(READ_BACKS)
	@for view in $(VIEW_FILES); do test -s $$view || { echo "views: $$view missing or empty"; exit 1; }; done
	@for report in $(READ_BACKS); do echo "== $$(basename $$report)"; cat $$report; done > $@
	@cat $@
