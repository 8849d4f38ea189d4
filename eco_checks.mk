# Release 1.3 checks on a netlist of the metal-only change

ECO_NETLIST ?= $(ECO)/layout/$(TOP).v
ECO_SWITCHED_CELLS ?= $(dir $(ECO_NETLIST))switched_cells.txt
ECO_CHAINS ?= $(FLOW)/stitch/$(TOP).chains
ECO_BASE_NETLIST ?= $(FINAL_NETLIST)
ECO_BASE_SWITCHED_CELLS ?= $(SWITCHED_CELLS)
ECO_CHECKS := $(ECO)/checks

.PHONY: eco-e2 eco-e2-fault eco-scan-isolation

# E2 script of the release, run from the patched copy so that it builds the patched testbench
ECO_E2_SCRIPT := $(ECO_SRC)/scripts/run_e2.sh
$(ECO_E2_SCRIPT): scripts/run_e2.sh $(ECO_SRC)/patched
	@mkdir -p $(@D)
	cp $< $@

# E2 with the revision 2 register reads
eco-e2: $(ECO_E2_SCRIPT)
	rm -rf $(ECO_CHECKS)/e2
	$(ECO_E2_SCRIPT) $(ECO_NETLIST) $(ECO_SWITCHED_CELLS) $(ECO_CHECKS)/e2

# The same on release 1.2's netlist: it must fail on ID and on RESTORED, and on nothing else
ECO_E2_FAULT := $(ECO_CHECKS)/e2_release12
ECO_E2_EXPECTED := -e '^E2 FAIL at cycle [0-9]*: power-up after reset: first POWER read in state 0 is 00000000, ' \
    -e '^E2 FAIL at cycle [0-9]*: ID: register 0000 reads 52414201 with status 0, ' \
    -e '^E2 FAIL at cycle [0-9]*: first POWER read after sleep: register 0008 reads 00000000 with status 0, '
eco-e2-fault: $(ECO_E2_SCRIPT)
	rm -rf $(ECO_E2_FAULT)
	@mkdir -p $(ECO_E2_FAULT)
	@if $(ECO_E2_SCRIPT) $(ECO_BASE_NETLIST) $(ECO_BASE_SWITCHED_CELLS) $(ECO_E2_FAULT)/run \
	    > $(ECO_E2_FAULT)/e2.log 2>&1; then \
	    echo "ECO E2 FAULT FAIL: E2 passed release 1.2's netlist"; exit 1; fi
	@test -f $(ECO_E2_FAULT)/run/sim.log || { tail -5 $(ECO_E2_FAULT)/e2.log; \
	    echo "ECO E2 FAULT FAIL: E2 did not run"; exit 1; }
	@grep "^E2 FAIL" $(ECO_E2_FAULT)/e2.log || { echo "ECO E2 FAULT FAIL: E2 failed without a verdict line"; exit 1; }
	@test $$(grep -c $(ECO_E2_EXPECTED) $(ECO_E2_FAULT)/run/sim.log) -eq 3 \
	    && test $$(grep -c "^E2 FAIL at cycle" $(ECO_E2_FAULT)/run/sim.log) -eq 3 \
	    || { echo "ECO E2 FAULT FAIL: E2 did not fail on exactly the ID and the two first POWER reads"; exit 1; }
	@echo "ECO E2 FAULT PASS: E2 fails release 1.2's netlist on ID and on RESTORED alone"

# Scan shift on the netlist, and on a copy with the scan_mode term of the scan-out isolation tied low
# The netlist is named, so the stitched database that scan-sim takes as its input is marked old (-o), to keep
# the layout flow from starting.
ECO_SCAN := $(ECO_CHECKS)/scan_isolation
ECO_CELL_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) \
    $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
eco_scan_sim = $(MAKE) --no-print-directory scan-sim -o $(FLOW)/stitch/$(TOP).odb \
    SCAN_NETLIST=$(1) SCAN_CHAINS=$(ECO_CHAINS) SCAN_RUN=$(2)

eco-scan-isolation:
	rm -rf $(ECO_SCAN)
	@mkdir -p $(ECO_SCAN)/fault_netlist
	python3 eco/tests/faults/make_scan_isolate_low.py $(ECO_NETLIST) $(ECO_SCAN)/fault_netlist/$(TOP).v \
	    --models $(ECO_CELL_MODELS) $(MACRO_MODELS)
	$(call eco_scan_sim,$(ECO_NETLIST),$(ECO_SCAN)/netlist)
	@if $(call eco_scan_sim,$(ECO_SCAN)/fault_netlist/$(TOP).v,$(ECO_SCAN)/fault) > $(ECO_SCAN)/fault.log 2>&1; then \
	    echo "SCAN ISOLATE FAULT FAIL: the shift passed with the scan_mode term tied low"; exit 1; fi
	@grep -e "^SCAN chain" -e "SCAN FAIL" $(ECO_SCAN)/fault/sim.log || true
	python3 eco/tests/faults/scan_isolate_verdict.py $(ECO_CHAINS) $(ECO_SCAN)/fault/sim.log
