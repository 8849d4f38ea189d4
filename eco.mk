# Release 1.3: a metal-only change with the spare cells on the base layers of release 1.2

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_CONFIG := signoff/$(TOP)_eco.toml
ECO_PATCHES := $(wildcard eco/*.patch)

.PHONY: eco-src eco-bench

# Copies of the RTL, the testbench and the own tests, with the change's patches applied
$(ECO_SRC)/patched: $(RTL_FILES) $(MACRO_MODELS) $(wildcard tb/*) $(shell find tests -type f) $(ECO_PATCHES)
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp -r rtl tb tests $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    echo "patch $$patch"; patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	@touch $@
eco-src: $(ECO_SRC)/patched

ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_MACRO_MODELS := $(addprefix $(ECO_SRC)/,$(MACRO_MODELS))
ECO_BENCH_FILES := $(addprefix $(ECO_SRC)/,$(BENCH_FILES))

# Patched testbench on the patched RTL
eco-bench: $(ECO_SRC)/patched
	@mkdir -p $(ECO)/bench
	$(SIM) -I $(ECO_SRC)/tb -nospecify $(addprefix -v ,$(KIT_MODELS)) $(ECO_RTL_FILES) $(ECO_MACRO_MODELS) \
	    $(ECO_BENCH_FILES) --top $(TOP)_tb --seed $(SIM_SEED) > $(ECO)/bench/sim.log 2>&1 \
	    || { tail -20 $(ECO)/bench/sim.log; exit 1; }
	@grep "^BENCH" $(ECO)/bench/sim.log
	@grep -qx "BENCH PASS" $(ECO)/bench/sim.log && ! grep -q "BENCH FAIL" $(ECO)/bench/sim.log \
	    || { echo "eco-bench: no BENCH PASS, or a BENCH FAIL, in $(ECO)/bench/sim.log"; exit 1; }

# The change list applied to release 1.2's final database, which make rebuilds from the frozen RTL and
# scripts, and the touched nets routed again
ECO_LAYOUT := $(ECO)/layout
$(ECO_LAYOUT)/inputs.key: $(FLOW)/final/$(TOP).odb eco/apply_changes.tcl eco/changes.txt $(LAYOUT) $(GEOMETRY) $(LOAD) FORCE
	$(call stage_key,$^,$(PNR_VERSION))
$(ECO_LAYOUT)/$(TOP).odb: $(ECO_LAYOUT)/inputs.key
	$(call run_stage,eco_layout,$(PNR) eco/apply_changes.tcl,STAGE_INPUT_DB=$(abspath $(FLOW)/final/$(TOP).odb) \
	    ECO_CHANGES=$(abspath eco/changes.txt))
$(ECO_LAYOUT)/$(TOP).def $(ECO_LAYOUT)/$(TOP).v: $(ECO_LAYOUT)/$(TOP).odb

# GDS of the changed layout
$(ECO_LAYOUT)/$(TOP).gds: $(ECO_LAYOUT)/$(TOP).odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(ECO_LAYOUT)/$(TOP).def $@ > $(ECO_LAYOUT)/gds.log 2>&1 \
	    || { tail -20 $(ECO_LAYOUT)/gds.log; exit 1; }

.PHONY: eco-layout eco-gds
eco-layout: $(ECO_LAYOUT)/$(TOP).odb
eco-gds: $(ECO_LAYOUT)/$(TOP).gds

# Synthesis of the patched RTL, the reference of the equivalence checks
$(ECO)/synth/inputs.key: $(ECO_SRC)/patched tools/synth.tcl $(KIT) $(SDC) FORCE
	$(call stage_key,$(ECO_RTL_FILES) tools/synth.tcl $(KIT) $(SDC),$(SYNTH_VERSION))
$(ECO)/synth/$(TOP).synth.v: $(ECO)/synth/inputs.key
	$(call run_stage,synth,$(SYNTH),RTL_FILES="$(abspath $(ECO_RTL_FILES))")

.PHONY: eco-synth
eco-synth: $(ECO)/synth/$(TOP).synth.v

# The changed layout's netlist proved equal to the patched RTL; only a pass (exit 0) counts. The checker's
# copy of the netlist gives the spare flops the names of the registers they hold (eco/registers.txt).
ECO_EQUIV := $(ECO)/equiv
ECO_EQUIV_ARGS = EQUIV_OUT=$(ECO_EQUIV) EQUIV_RTL="$(ECO_RTL_FILES)" EQUIV_STAGES=$(ECO)/synth/stages
$(ECO_EQUIV)/input/$(TOP).v: $(ECO_LAYOUT)/$(TOP).odb eco/registers.txt eco/rename_registers.py
	@mkdir -p $(@D)
	python3 eco/rename_registers.py eco/registers.txt $(ECO_LAYOUT)/$(TOP).v $@

.PHONY: eco-equiv eco-equiv-fault
eco-equiv: $(ECO_SRC)/patched $(ECO)/synth/$(TOP).synth.v $(ECO_EQUIV)/input/$(TOP).v
	$(MAKE) equiv $(ECO_EQUIV_ARGS) EQUIV_FINAL_NETLIST=$(ECO_EQUIV)/input/$(TOP).v

# Release 1.2's final netlist, renamed the same way, against the patched RTL: it must end as a difference
# (exit 1) or without an answer (exit 2), never as a pass or a refused job
ECO_EQUIV_FAULT := $(ECO)/equiv_fault
eco-equiv-fault: $(ECO_SRC)/patched $(ECO)/synth/$(TOP).synth.v $(FINAL_DB)
	@mkdir -p $(ECO_EQUIV_FAULT)/input
	python3 eco/rename_registers.py eco/registers.txt $(FINAL_NETLIST) $(ECO_EQUIV_FAULT)/input/$(TOP).v
	@if $(MAKE) equiv EQUIV_OUT=$(ECO_EQUIV_FAULT) EQUIV_RTL="$(ECO_RTL_FILES)" EQUIV_STAGES=$(ECO)/synth/stages \
	    EQUIV_FINAL_NETLIST=$(ECO_EQUIV_FAULT)/input/$(TOP).v EQUIV_WALL_S=$(EQUIV_FAULT_WALL_S); then \
	    echo "ECO EQUIV FAULT FAIL: release 1.2's netlist was proved equal to the patched RTL"; exit 1; fi
	@case "$$(cat $(ECO_EQUIV_FAULT)/final/exit_code)" in \
	    1|2) echo "ECO EQUIV FAULT PASS: release 1.2's netlist is not proved equal to the patched RTL";; \
	    *) echo "ECO EQUIV FAULT FAIL: the job could not run"; exit 1;; esac

# Checks of the changed layout
ECO_DB := $(ECO_LAYOUT)/$(TOP).odb
ECO_CHECKS := $(ECO)/checks
.PHONY: eco-spare-cells eco-gds-compare eco-e3 eco-domains eco-route eco-own-checks

# Spares used as the change list gives, the others still tied with open outputs, by domain
eco-spare-cells: $(ECO_DB)
	python3 scripts/spare_cells.py $(ECO_LAYOUT)/$(TOP).def --changes eco/changes.txt \
	    --report $(ECO_LAYOUT)/spare_cells.rpt

# Base layers of the changed GDS against release 1.2's from the same build, and the masks that changed
eco-gds-compare: $(ECO_LAYOUT)/$(TOP).gds $(FLOW)/final/$(TOP).gds
	@mkdir -p $(ECO_CHECKS)
	$(GDS_COMPARE) --list-rewired $(FLOW)/final/$(TOP).gds $(ECO_LAYOUT)/$(TOP).gds > $(ECO_CHECKS)/gds_compare.log 2>&1 \
	    || { cat $(ECO_CHECKS)/gds_compare.log; exit 1; }
	@grep -E "^(SAME|DIFF|MISSING|REWIRED|UNCHANGED|GDS BASE)" $(ECO_CHECKS)/gds_compare.log

# Isolation and power domains of the changed database
eco-e3: $(ECO_DB)
	env CHECK_DB=$(abspath $(ECO_DB)) $(PNR) scripts/check_isolation.tcl
eco-domains: $(ECO_DB)
	env STAGE_INPUT_DB=$(abspath $(ECO_DB)) TOP=$(TOP) $(PNR) scripts/check_domains.tcl

# Route gate on the changed database, against the change's open items
eco-route: $(ECO_DB)
	env STAGE_INPUT_DB=$(abspath $(ECO_DB)) ROUTER_DRC=$(abspath $(ECO_LAYOUT)/drc.rpt) TOP=$(TOP) \
	    CHECK_NAME=$(TOP)_eco CHECK_OUT=$(abspath $(ECO_CHECKS)/route) $(PNR) scripts/check_route.tcl

eco-own-checks: eco-spare-cells eco-gds-compare eco-e3 eco-domains eco-route eco-equiv eco-equiv-fault eco-e2 eco-e2-fault \
    eco-scan-isolation eco-mutants

# Everything that the change's sign-off configuration reads
.PHONY: eco-build
eco-build: eco-src eco-synth eco-layout eco-gds

# Switched cells of the changed database, for E2
$(ECO_LAYOUT)/switched_cells.txt: $(ECO_DB) scripts/switched_cells.tcl
	env CHECK_DB=$(abspath $(ECO_DB)) SWITCHED_CELLS=$(abspath $@) $(PNR) scripts/switched_cells.tcl > $(ECO_LAYOUT)/switched_cells.log 2>&1 \
	    || { tail -5 $(ECO_LAYOUT)/switched_cells.log; exit 1; }
eco-e2: $(ECO_LAYOUT)/switched_cells.txt
eco-e2-fault: $(SWITCHED_CELLS) $(FINAL_DB)

# Hand-off views of the changed layout, built and read back as release 1.2's
.PHONY: eco-views
eco-views: $(ECO_LAYOUT)/$(TOP).odb $(ECO_LAYOUT)/$(TOP).gds
	$(MAKE) views FINAL=$(ECO_LAYOUT)/$(TOP) VIEWS=$(ECO)/views VIEW_FAULTS=$(ECO)/views_faults

# Picture of the change: wires added and taken out on M2 to M7, over M1, around the configuration unit
$(ECO_LAYOUT)/change.png: $(ECO_LAYOUT)/$(TOP).gds $(FLOW)/final/$(TOP).gds scripts/change_picture.py
	$(PYTHON_EXE) scripts/change_picture.py $(FLOW)/final/$(TOP).gds $(ECO_LAYOUT)/$(TOP).gds $@
.PHONY: eco-picture
eco-picture: $(ECO_LAYOUT)/change.png
