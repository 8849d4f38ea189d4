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
