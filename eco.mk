# Metal-only change on the final layout (eco/README.rst)

ECO := build/eco
ECO_CHANGES ?=
ECO_REGISTERS ?=
ECO_BASE := $(FLOW)/final/$(TOP)
ECO_LAYOUT := $(ECO)/layout
ECO_DB := $(ECO_LAYOUT)/$(TOP).odb

.PHONY: eco-layout eco-gds eco-spare-cells eco-gds-compare eco-equiv eco-list

eco-list:
	@test -n "$(ECO_CHANGES)" && test -f "$(ECO_CHANGES)" || { echo "eco: give ECO_CHANGES=FILE, a change list"; exit 1; }

# Change list applied to the final database, the touched nets routed again
$(ECO_LAYOUT)/inputs.key: $(ECO_BASE).odb eco/apply_changes.tcl $(ECO_CHANGES) $(LAYOUT) $(GEOMETRY) $(LOAD) FORCE | eco-list
	$(call stage_key,$(filter-out eco-list,$^),$(PNR_VERSION))
$(ECO_DB): $(ECO_LAYOUT)/inputs.key
	$(call run_stage,eco_layout,$(PNR) eco/apply_changes.tcl,STAGE_INPUT_DB=$(abspath $(ECO_BASE).odb) \
	    ECO_CHANGES=$(abspath $(ECO_CHANGES)))
$(ECO_LAYOUT)/$(TOP).def $(ECO_LAYOUT)/$(TOP).v: $(ECO_DB)
eco-layout: $(ECO_DB)

$(ECO_LAYOUT)/$(TOP).gds: $(ECO_DB) flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(ECO_LAYOUT)/$(TOP).def $@ > $(ECO_LAYOUT)/gds.log 2>&1 \
	    || { tail -20 $(ECO_LAYOUT)/gds.log; exit 1; }
eco-gds: $(ECO_LAYOUT)/$(TOP).gds

# Spares used as the list gives, the others still tied with open outputs
eco-spare-cells: $(ECO_DB)
	python3 scripts/spare_cells.py $(ECO_LAYOUT)/$(TOP).def --changes $(ECO_CHANGES) \
	    --report $(ECO_LAYOUT)/spare_cells.rpt

# Base layers against the released GDS, and the masks that changed
eco-gds-compare: $(ECO_LAYOUT)/$(TOP).gds $(ECO_BASE).gds
	$(GDS_COMPARE) --list-rewired $(ECO_BASE).gds $(ECO_LAYOUT)/$(TOP).gds > $(ECO_LAYOUT)/gds_compare.log 2>&1 \
	    || { cat $(ECO_LAYOUT)/gds_compare.log; exit 1; }
	@grep -E "^(SAME|DIFF|MISSING|REWIRED|UNCHANGED|GDS BASE)" $(ECO_LAYOUT)/gds_compare.log

# Changed netlist against the RTL, with spare flops named after the registers they hold
ECO_EQUIV := $(ECO)/equiv
eco-equiv: $(ECO_DB) $(FLOW)/synth/$(TOP).synth.v
	@mkdir -p $(ECO_EQUIV)/input
	if [ -n "$(ECO_REGISTERS)" ]; then \
	    python3 eco/rename_registers.py $(ECO_REGISTERS) $(ECO_LAYOUT)/$(TOP).v $(ECO_EQUIV)/input/$(TOP).v; \
	else cp $(ECO_LAYOUT)/$(TOP).v $(ECO_EQUIV)/input/$(TOP).v; fi
	$(MAKE) equiv EQUIV_OUT=$(ECO_EQUIV) EQUIV_FINAL_NETLIST=$(ECO_EQUIV)/input/$(TOP).v
