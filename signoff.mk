# Sign-off: the flow to GDS, the sign-off command, and the project's own checks on the final layout

SIGNOFF_OUT := build/signoff/full
SIGNOFF_CORES ?= 4
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=
OWN := build/own-checks
FINAL_DB := $(FLOW)/final/$(TOP).odb
FINAL_NETLIST := $(FLOW)/final/$(TOP).v

.PHONY: signoff signoff-command own-checks check-final-scan check-reset-x check-vt check-final-floorplan \
    check-e2 check-e3 check-final-domains check-e2-fault check-e3-fault check-supply-vias check-supply-vias-fault

# The sign-off command's verdict and the own checks are both reported, and either failing fails the target.
signoff: all
	@mkdir -p $(OWN) $(dir $(SIGNOFF_OUT))
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) > $(SIGNOFF_OUT).log 2>&1 || status=1; \
	tail -60 $(SIGNOFF_OUT).log; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

signoff-command: all
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)

own-checks: check-final-scan check-reset-x check-vt check-final-floorplan check-e2 check-e3 check-e2-fault check-e3-fault \
    check-final-domains check-route equiv check-supply-vias check-supply-vias-fault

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

# E2: power cycle of the final netlist with the switched nets unknown while off
check-e2: $(FINAL_DB)
	scripts/run_e2.sh $(FINAL_NETLIST) $(OWN)/e2

# E3: every net leaving the switched region passes a clamp
check-e3: $(FINAL_DB)
	env CHECK_DB=$(abspath $(FINAL_DB)) $(PNR) scripts/check_isolation.tcl

# E2 and E3 on deliberate bad inputs: each must fail
# The output valid clamp is made an OR for E2, so it passes the switched side's unknown value while
# asleep, and removed for E3. Each target passes only when its check fails and says why.
check-e2-fault: $(FINAL_DB)
	@mkdir -p $(OWN)/e2_fault
	python3 tests/faults/make_and_to_or.py --instance '\u_iso_out_valid.u_and[0]' \
	    $(FINAL_NETLIST) $(OWN)/e2_fault/$(TOP).v
	@if scripts/run_e2.sh $(OWN)/e2_fault/$(TOP).v $(OWN)/e2_fault/run > $(OWN)/e2_fault/e2.log 2>&1; then \
	    echo "E2 FAULT FAIL: E2 passed a netlist whose output valid clamp is an OR"; exit 1; fi
	@grep -m3 "^E2 FAIL" $(OWN)/e2_fault/e2.log || { echo "E2 FAULT FAIL: E2 failed without a verdict line"; exit 1; }
	@echo "E2 FAULT PASS: E2 fails on the OR clamp"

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

# Clock and repair buffers in their domains
check-final-domains: check-domains
