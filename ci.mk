# Continuous integration, called by .ci/run as 'make ci'

SIGNOFF_CONFIG := signoff/$(TOP).toml
CI_OUT := build/signoff
CI_CORES ?= 8

.PHONY: ci ci-bench ci-ordering ci-mutants ci-flow ci-early ci-floorplan ci-route ci-equiv ci-eco-bench ci-eco-mutants \
    ci-eco-layout ci-eco-route ci-eco-equiv

ci: ci-bench ci-ordering ci-mutants ci-flow ci-early ci-floorplan ci-route ci-equiv ci-eco-bench ci-eco-mutants \
    ci-eco-layout ci-eco-route ci-eco-equiv

# Sources, testbench and coverage against the locked limits
ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage -j $(CI_CORES) --out $(CI_OUT)/ci-bench

# Drain reads after the bank writes they rely on, on the RTL, and the check seen failing on late writes
ci-ordering: check-ordering check-ordering-fault

ci-mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(CI_CORES) --out $(CI_OUT)/ci-mutants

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

# Testbench at 64 and 80 contexts, outside the sign-off command's mutant runs
bench-sizes:
	scripts/bench_sizes.sh

# Release 1.3: the patched testbench on the patched RTL, its mutants, the change applied to the final
# database, the route gate on it against the change's open items, and its netlist proved equal to the
# patched RTL
ci-eco-bench: eco-src
	signoff run $(ECO_CONFIG) --only design,bench,coverage -j $(CI_CORES) --out $(CI_OUT)/ci-eco-bench

ci-eco-mutants: eco-src
	signoff run $(ECO_CONFIG) --only mutants -j $(CI_CORES) --out $(CI_OUT)/ci-eco-mutants
	$(MAKE) -j 4 eco-mutants

ci-eco-layout: eco-layout eco-spare-cells

ci-eco-route: eco-route

ci-eco-equiv: eco-equiv
