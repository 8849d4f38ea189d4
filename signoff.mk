# Sign-off: the flow to GDS, the sign-off command, and the project's own checks on the final layout

SIGNOFF_OUT := build/signoff/full
SIGNOFF_CORES ?= 4
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=
OWN := build/own-checks
FINAL_DB := $(FLOW)/final/$(TOP).odb
FINAL_NETLIST := $(FLOW)/final/$(TOP).v

.PHONY: signoff signoff-command own-checks check-final-scan check-reset-x check-vt check-final-floorplan \
    check-e2 check-e3 check-final-domains check-e2-fault check-e2-cells-fault check-e3-fault check-domains-fault \
    check-domains-gate-fault check-supply-vias check-supply-vias-fault spare-cells check-spare-cells-fault \
    gds-base-compare check-gds-base-fault check-scan-isolation

# The sign-off command, then the own checks on the final layout; either failing fails the target
signoff: all
	@mkdir -p $(OWN) $(dir $(SIGNOFF_OUT))
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) > $(SIGNOFF_OUT).log 2>&1 || status=1; \
	tail -60 $(SIGNOFF_OUT).log; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

signoff-command: all
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)

own-checks: check-final-scan check-reset-x check-vt check-final-floorplan check-e2 check-e3 check-e2-fault \
    check-e2-cells-fault check-e3-fault check-final-domains check-domains-fault check-domains-gate-fault check-route equiv \
    check-supply-vias check-supply-vias-fault check-window-flags spare-cells check-spare-cells-fault check-gds-base-fault \
    check-scan-isolation

# Scan shift through every chain of the final netlist
check-final-scan: $(FINAL_DB)
	$(MAKE) scan-sim SCAN_NETLIST=$(FINAL_NETLIST) SCAN_CHAINS=$(FLOW)/stitch/$(TOP).chains

# Control outputs known after each reset, four-state
check-reset-x:
	scripts/check_reset_x.sh rtl $(OWN)/reset_x

# SLVT share of the final cells
check-vt: $(FINAL_DB)
	env CHECK_DB=$(abspath $(FINAL_DB)) $(PNR) scripts/check_vt_share.tcl

# Utilization over the L, notch, pins, macros, chains and layers on the final database
check-final-floorplan: $(FINAL_DB)
	env STAGE_DIR=$(abspath $(OWN)) TOP=$(TOP) STAGE_INPUT_DB=$(abspath $(FINAL_DB)) \
	    $(PNR) scripts/check_floorplan.tcl

# Switched cells of the final database, counted by PD_SW membership and by supply pin
SWITCHED_CELLS := $(OWN)/switched_cells.txt
$(SWITCHED_CELLS): $(FINAL_DB) scripts/switched_cells.tcl
	@mkdir -p $(@D)
	env CHECK_DB=$(abspath $(FINAL_DB)) SWITCHED_CELLS=$(abspath $@) $(PNR) scripts/switched_cells.tcl

# E2: power cycle of the final netlist with the nets of every switched cell unknown while off
check-e2: $(SWITCHED_CELLS)
	scripts/run_e2.sh $(FINAL_NETLIST) $(SWITCHED_CELLS) $(OWN)/e2

# E3: every net leaving the switched region passes a clamp
check-e3: $(FINAL_DB)
	env CHECK_DB=$(abspath $(FINAL_DB)) $(PNR) scripts/check_isolation.tcl

# E2 and E3 on deliberate bad inputs: each must fail
# The output valid clamp is made an OR for E2, so it passes the switched side's unknown value while
# asleep, and removed for E3. Each target passes only when its check fails and says why.
check-e2-fault: $(SWITCHED_CELLS)
	@mkdir -p $(OWN)/e2_fault
	python3 tests/faults/make_and_to_or.py --instance '\u_iso_out_valid.u_and[0]' \
	    $(FINAL_NETLIST) $(OWN)/e2_fault/$(TOP).v
	@if scripts/run_e2.sh $(OWN)/e2_fault/$(TOP).v $(SWITCHED_CELLS) $(OWN)/e2_fault/run > $(OWN)/e2_fault/e2.log 2>&1; then \
	    echo "E2 FAULT FAIL: E2 passed a netlist whose output valid clamp is an OR"; exit 1; fi
	@grep -m3 "^E2 FAIL" $(OWN)/e2_fault/e2.log || { echo "E2 FAULT FAIL: E2 failed without a verdict line"; exit 1; }
	@echo "E2 FAULT PASS: E2 fails on the OR clamp"

# E2's switched cells on two bad inputs, both leaving out the first switched cell that layout named
# outside u_switched: a list without it must fail E2, and a database where it has left PD_SW but stays on
# VDD_SW must fail the list.
E2_CELLS_FAULT := $(OWN)/e2_cells_fault
check-e2-cells-fault: $(SWITCHED_CELLS)
	@mkdir -p $(E2_CELLS_FAULT)
	grep -v -m1 -e '^count ' -e '^u_switched/' $(SWITCHED_CELLS) > $(E2_CELLS_FAULT)/cell.txt \
	    || { echo "E2 CELLS FAULT FAIL: no switched cell is named outside u_switched"; exit 1; }
	grep -v -x -F -f $(E2_CELLS_FAULT)/cell.txt $(SWITCHED_CELLS) > $(E2_CELLS_FAULT)/switched_cells.txt
	@test $$(( $$(wc -l < $(SWITCHED_CELLS)) - $$(wc -l < $(E2_CELLS_FAULT)/switched_cells.txt) )) -eq 1 \
	    || { echo "E2 CELLS FAULT FAIL: $$(cat $(E2_CELLS_FAULT)/cell.txt) is not on the switched list once"; exit 1; }
	@if scripts/run_e2.sh $(FINAL_NETLIST) $(E2_CELLS_FAULT)/switched_cells.txt $(E2_CELLS_FAULT)/run \
	    > $(E2_CELLS_FAULT)/e2.log 2>&1; then \
	    echo "E2 CELLS FAULT FAIL: E2 passed a list without $$(cat $(E2_CELLS_FAULT)/cell.txt)"; exit 1; fi
	@grep -m1 "the database counts" $(E2_CELLS_FAULT)/e2.log && grep -m1 "^E2 FAIL" $(E2_CELLS_FAULT)/e2.log \
	    || { echo "E2 CELLS FAULT FAIL: E2 failed without naming the count"; exit 1; }
	env SOURCE_DB=$(abspath $(FINAL_DB)) BAD_DB=$(abspath $(E2_CELLS_FAULT)/$(TOP).odb) \
	    FAULT_CELL=$$(cat $(E2_CELLS_FAULT)/cell.txt) \
	    $(PNR) tests/faults/make_ungrouped_cell.tcl > $(E2_CELLS_FAULT)/make.log 2>&1
	@if env CHECK_DB=$(abspath $(E2_CELLS_FAULT)/$(TOP).odb) SWITCHED_CELLS=$(abspath $(E2_CELLS_FAULT)/ungrouped.txt) \
	    $(PNR) scripts/switched_cells.tcl > $(E2_CELLS_FAULT)/list.log 2>&1; then \
	    echo "E2 CELLS FAULT FAIL: the list was written from a database with a switched cell outside PD_SW"; exit 1; fi
	@test ! -e $(E2_CELLS_FAULT)/ungrouped.txt || { echo "E2 CELLS FAULT FAIL: a failed list was left behind"; exit 1; }
	@grep -A1 -m1 "^switched cells:" $(E2_CELLS_FAULT)/list.log && grep -m1 "SWITCHED CELLS FAIL" $(E2_CELLS_FAULT)/list.log \
	    || { echo "E2 CELLS FAULT FAIL: the list failed without a verdict line"; exit 1; }
	@echo "E2 CELLS FAULT PASS: E2 fails on the short list, and the list on the cell outside PD_SW"

check-e3-fault: $(FINAL_DB)
	@mkdir -p $(OWN)/e3_fault
	env SOURCE_DB=$(abspath $(FINAL_DB)) BAD_DB=$(abspath $(OWN)/e3_fault/$(TOP).odb) \
	    $(PNR) tests/faults/make_unclamped.tcl > $(OWN)/e3_fault/make.log 2>&1
	@if env CHECK_DB=$(abspath $(OWN)/e3_fault/$(TOP).odb) $(PNR) scripts/check_isolation.tcl \
	    > $(OWN)/e3_fault/e3.log 2>&1; then \
	    echo "E3 FAULT FAIL: E3 passed a layout without the output valid clamp"; exit 1; fi
	@grep -m3 "FAIL" $(OWN)/e3_fault/e3.log || { echo "E3 FAULT FAIL: E3 failed without a verdict line"; exit 1; }
	@echo "E3 FAULT PASS: E3 fails on the missing clamp"

# Supply overlaps on adjacent layers: each one that a cut fits in has a via
check-supply-vias: $(FINAL_DB)
	env CHECK_DB=$(abspath $(FINAL_DB)) $(PNR) scripts/check_supply_vias.tcl

# The same on a layout whose vias of one VSS crossing of M8 and M9 are removed: it must fail there
check-supply-vias-fault: $(FINAL_DB)
	@mkdir -p $(OWN)/supply_vias_fault
	env SOURCE_DB=$(abspath $(FINAL_DB)) BAD_DB=$(abspath $(OWN)/supply_vias_fault/$(TOP).odb) \
	    $(PNR) tests/faults/make_bare_crossing.tcl > $(OWN)/supply_vias_fault/make.log 2>&1
	@if env CHECK_DB=$(abspath $(OWN)/supply_vias_fault/$(TOP).odb) $(PNR) scripts/check_supply_vias.tcl \
	    > $(OWN)/supply_vias_fault/check.log 2>&1; then \
	    echo "SUPPLY VIAS FAULT FAIL: the check passed a layout with a VSS crossing of M8 and M9 bare"; exit 1; fi
	@grep -A1 "^FAIL vias/VSS/M8-M9" $(OWN)/supply_vias_fault/check.log \
	    || { echo "SUPPLY VIAS FAULT FAIL: the check failed without naming the bare crossing"; exit 1; }
	@echo "SUPPLY VIAS FAULT PASS: the check fails on the bare crossing"

# Clock and repair buffers in their domains, and every cell on the rails of its supply
check-final-domains: check-domains

# Domains check on an enable gate of the switched tree taken out of PD_SW: it must fail on the gate's domain
check-domains-gate-fault: $(FINAL_DB)
	@mkdir -p $(OWN)/domains_gate_fault
	env SOURCE_DB=$(abspath $(FINAL_DB)) BAD_DB=$(abspath $(OWN)/domains_gate_fault/$(TOP).odb) \
	    $(PNR) tests/faults/make_gate_outside.tcl > $(OWN)/domains_gate_fault/make.log 2>&1
	@if env STAGE_INPUT_DB=$(abspath $(OWN)/domains_gate_fault/$(TOP).odb) TOP=$(TOP) $(PNR) scripts/check_domains.tcl \
	    > $(OWN)/domains_gate_fault/domains.log 2>&1; then \
	    echo "DOMAINS GATE FAULT FAIL: the domains check passed an enable gate outside PD_SW"; exit 1; fi
	@grep -m1 "enable gate .* of the PD_SW tree in PD_AO" $(OWN)/domains_gate_fault/domains.log \
	    && grep -m1 "^FAIL domains" $(OWN)/domains_gate_fault/domains.log \
	    || { echo "DOMAINS GATE FAULT FAIL: the domains check failed without naming the gate's domain"; exit 1; }
	@echo "DOMAINS GATE FAULT PASS: the domains check fails on the enable gate outside PD_SW"

# Domains check on a clamp moved onto a switched row: it must fail on the clamp's rail
check-domains-fault: $(FINAL_DB)
	@mkdir -p $(OWN)/domains_fault
	env SOURCE_DB=$(abspath $(FINAL_DB)) BAD_DB=$(abspath $(OWN)/domains_fault/$(TOP).odb) \
	    $(PNR) tests/faults/make_clamp_inside.tcl > $(OWN)/domains_fault/make.log 2>&1
	@if env STAGE_INPUT_DB=$(abspath $(OWN)/domains_fault/$(TOP).odb) TOP=$(TOP) $(PNR) scripts/check_domains.tcl \
	    > $(OWN)/domains_fault/domains.log 2>&1; then \
	    echo "DOMAINS FAULT FAIL: the domains check passed a clamp on a switched row"; exit 1; fi
	@grep -m1 "clamp cell u_iso_out_valid.* on rails {VDD_SW}" $(OWN)/domains_fault/domains.log \
	    && grep -m1 "^FAIL domains" $(OWN)/domains_fault/domains.log \
	    || { echo "DOMAINS FAULT FAIL: the domains check failed without naming the clamp's rail"; exit 1; }
	@echo "DOMAINS FAULT PASS: the domains check fails on the clamp on a switched row"

# Spare cells of the final layout by domain, island and cell, each held to its ties, status, domain and open
# outputs
FINAL_DEF := $(FLOW)/final/$(TOP).def
spare-cells: $(FINAL_DB)
	python3 scripts/spare_cells.py $(FINAL_DEF) --report $(FLOW)/final/spare_cells.rpt

# The spare check on two bad copies of the final DEF: a switched NAND2 spare with one input taken off its tie,
# and the same spare moved onto an always-on island. Each must fail on that spare.
SPARE_FAULT := $(OWN)/spare_cells_fault
check-spare-cells-fault: $(FINAL_DB)
	@mkdir -p $(SPARE_FAULT)
	python3 tests/faults/make_spare_faults.py --fault open-input $(FINAL_DEF) $(SPARE_FAULT)/open_input.def \
	    > $(SPARE_FAULT)/open_input.txt
	@if python3 scripts/spare_cells.py $(SPARE_FAULT)/open_input.def > $(SPARE_FAULT)/open_input.log 2>&1; then \
	    echo "SPARE CELLS FAULT FAIL: the check passed a spare input off its tie"; exit 1; fi
	@grep -m1 "$$(cut -d' ' -f1 $(SPARE_FAULT)/open_input.txt): input $$(cut -d' ' -f2 $(SPARE_FAULT)/open_input.txt) has no tie" \
	    $(SPARE_FAULT)/open_input.log && grep -m1 "^SPARE CELLS FAIL" $(SPARE_FAULT)/open_input.log \
	    || { echo "SPARE CELLS FAULT FAIL: the check failed without naming the open input"; exit 1; }
	python3 tests/faults/make_spare_faults.py --fault other-domain $(FINAL_DEF) $(SPARE_FAULT)/other_domain.def \
	    > $(SPARE_FAULT)/other_domain.txt
	@if python3 scripts/spare_cells.py $(SPARE_FAULT)/other_domain.def > $(SPARE_FAULT)/other_domain.log 2>&1; then \
	    echo "SPARE CELLS FAULT FAIL: the check passed a switched spare in the always-on strip"; exit 1; fi
	@grep -m1 "$$(cat $(SPARE_FAULT)/other_domain.txt): outside its domain" $(SPARE_FAULT)/other_domain.log \
	    && grep -m1 "^SPARE CELLS FAIL" $(SPARE_FAULT)/other_domain.log \
	    || { echo "SPARE CELLS FAULT FAIL: the check failed without naming the spare outside its domain"; exit 1; }
	@echo "SPARE CELLS FAULT PASS: the check fails on the open input and on the spare outside its domain"

# Base layers of two GDS files, every layer but the metals and vias that a metal-only fix may rewire
gds-base-compare:
	@test -n "$(GDS_A)" && test -n "$(GDS_B)" || { echo "gds-base-compare: give GDS_A=FILE GDS_B=FILE"; exit 1; }
	taskset -c $(PNR_CPUS) $(PYTHON_EXE) scripts/gds_base_compare.py --threads 4 $(GDS_A) $(GDS_B)

# The compare on the final GDS: equal to itself, and to a copy without the top's M5 wires, and not to a copy
# with one scan flop moved by a site
FINAL_GDS := $(FLOW)/final/$(TOP).gds
GDS_FAULT := $(OWN)/gds_base_fault
GDS_COMPARE := taskset -c $(PNR_CPUS) $(PYTHON_EXE) scripts/gds_base_compare.py --threads 4
check-gds-base-fault: $(FINAL_GDS)
	@mkdir -p $(GDS_FAULT)
	@$(GDS_COMPARE) $(FINAL_GDS) $(FINAL_GDS) > $(GDS_FAULT)/same.log 2>&1 \
	    || { tail -5 $(GDS_FAULT)/same.log; echo "GDS BASE FAULT FAIL: the final GDS differs from itself"; exit 1; }
	$(PYTHON_EXE) tests/faults/make_metal_change_gds.py $(FINAL_GDS) $(GDS_FAULT)/metal_change.gds
	@$(GDS_COMPARE) $(FINAL_GDS) $(GDS_FAULT)/metal_change.gds > $(GDS_FAULT)/metal_change.log 2>&1 \
	    || { tail -5 $(GDS_FAULT)/metal_change.log; echo "GDS BASE FAULT FAIL: a change of M5 alone fails the compare"; exit 1; }
	$(PYTHON_EXE) tests/faults/make_moved_cell_gds.py $(FINAL_GDS) $(GDS_FAULT)/moved_cell.gds
	@if $(GDS_COMPARE) $(FINAL_GDS) $(GDS_FAULT)/moved_cell.gds > $(GDS_FAULT)/moved_cell.log 2>&1; then \
	    echo "GDS BASE FAULT FAIL: the compare passed a copy with a cell moved"; exit 1; fi
	@grep "^DIFF" $(GDS_FAULT)/moved_cell.log && grep -m1 "^GDS BASE FAIL" $(GDS_FAULT)/moved_cell.log \
	    || { echo "GDS BASE FAULT FAIL: the compare failed without naming a base layer"; exit 1; }
	@echo "GDS BASE FAULT PASS: the final GDS equals itself and its copy without M5 wires, and not the copy with a cell moved"

# Scan shift on the final netlist, and on a copy with the scan_mode term of the scan-out isolation tied low,
# which must fail on the chains behind that isolation. The stitched database is marked old (-o) so that the
# netlist given is shifted as it stands.
SCAN_ISOLATION := $(OWN)/scan_isolation
SCAN_CELL_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) \
    $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
isolation_scan_sim = $(MAKE) --no-print-directory scan-sim -o $(FLOW)/stitch/$(TOP).odb \
    SCAN_NETLIST=$(1) SCAN_CHAINS=$(FLOW)/stitch/$(TOP).chains SCAN_RUN=$(2)
check-scan-isolation: $(FINAL_DB)
	rm -rf $(SCAN_ISOLATION)
	@mkdir -p $(SCAN_ISOLATION)/fault_netlist
	python3 tests/faults/make_scan_isolate_low.py $(FINAL_NETLIST) $(SCAN_ISOLATION)/fault_netlist/$(TOP).v \
	    --models $(SCAN_CELL_MODELS) $(MACRO_MODELS)
	$(call isolation_scan_sim,$(FINAL_NETLIST),$(SCAN_ISOLATION)/netlist)
	@if $(call isolation_scan_sim,$(SCAN_ISOLATION)/fault_netlist/$(TOP).v,$(SCAN_ISOLATION)/fault) \
	    > $(SCAN_ISOLATION)/fault.log 2>&1; then \
	    echo "SCAN ISOLATE FAULT FAIL: the shift passed with the scan_mode term tied low"; exit 1; fi
	@grep -e "^SCAN chain" -e "SCAN FAIL" $(SCAN_ISOLATION)/fault/sim.log || true
	python3 tests/faults/scan_isolate_verdict.py $(FLOW)/stitch/$(TOP).chains $(SCAN_ISOLATION)/fault/sim.log
