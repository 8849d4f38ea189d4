# Continuous integration, called by .ci/run as 'make ci'

SIGNOFF_CONFIG := signoff/$(TOP).toml
CI_OUT := build/signoff
CI_CORES ?= 8

.PHONY: ci ci-bench ci-bench-666 ci-ordering ci-mutants ci-named-mutants ci-flow ci-early ci-floorplan ci-route ci-equiv \
    ci-scan-isolation ci-handshake-skew ci-handshake-skew-fault

ci: ci-bench ci-bench-666 ci-ordering ci-handshake-skew ci-handshake-skew-fault ci-mutants ci-named-mutants ci-flow ci-early \
    ci-floorplan ci-route ci-equiv ci-scan-isolation

# Sources, testbench and coverage against the locked limits
ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage -j $(CI_CORES) --out $(CI_OUT)/ci-bench

# Testbench at the next speed grade's clk_core period, beside the sign-off command's run at the design's
ci-bench-666:
	OUT=build/ci-bench-666 scripts/bench_period.sh 0.666

# Drain reads after the bank writes they rely on, on the RTL, and the check seen failing on late writes
ci-ordering: check-ordering check-ordering-fault

# Power handshake with its crossings skewed, each reset alone and both, on the RTL
ci-handshake-skew: check-handshake-skew

# The same bench seen failing on a request synchronizer that rst_pm_n alone clears
ci-handshake-skew-fault: check-handshake-skew-fault

ci-mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(CI_CORES) --out $(CI_OUT)/ci-mutants

# Named mutants of the register and head logic, each caught by its named test
ci-named-mutants:
	$(MAKE) -j 4 named-mutants

# Layout at full size through detailed routing and the repair on the routes
ci-flow: final

# Constraints and taps on the placed design
ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/place/$(TOP).def -j $(CI_CORES) --out $(CI_OUT)/ci-early

ci-floorplan: check-floorplan

# Unconstrained ends, unmatched constraints, macros, supplies, routes, router markers and slack, held
# against the open items in signoff/pending
ci-route: check-route

# The final netlist proved equal to the RTL
ci-equiv: equiv

# Scan shift on the final netlist, failing as it must with the scan-out isolation's scan_mode term tied low
ci-scan-isolation: check-scan-isolation

# Testbench at 64 and 80 contexts, outside the sign-off command's mutant runs
bench-sizes:
	scripts/bench_sizes.sh
