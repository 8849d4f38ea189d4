# Continuous integration, called by .ci/run as 'make ci'

SIGNOFF_CONFIG := signoff/$(TOP).toml
CI_OUT := build/signoff
CI_CORES ?= 8

.PHONY: ci ci-bench ci-mutants ci-flow ci-early ci-floorplan

ci: ci-bench ci-flow ci-early ci-floorplan

# Sources and testbench against the locked limits
ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(CI_CORES) --out $(CI_OUT)/ci-bench

ci-mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(CI_CORES) --out $(CI_OUT)/ci-mutants

# Layout at full size, as far as the flow goes
ci-flow: place

# Constraints and taps on the placed design
ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/place/$(TOP).def -j $(CI_CORES) --out $(CI_OUT)/ci-early

ci-floorplan: check-floorplan

# Testbench at 64 and 80 contexts, outside the sign-off command's mutant runs
bench-sizes:
	scripts/bench_sizes.sh
