# Equivalence of the synthesized and the final netlist with the RTL, by eqcheck

EQUIV_OUT ?= $(FLOW)/equiv
EQUIV_SYNTH_NETLIST ?= $(FLOW)/synth/$(TOP).synth.v
EQUIV_FINAL_NETLIST ?= $(FLOW)/final/$(TOP).v
EQUIV_STAGES ?= $(FLOW)/synth/stages
EQUIV_RTL ?= $(RTL_FILES)
EQUIV_REMOVED_PORTS := scan_out
EQUIV_CPUS ?= 0-2
EQUIV_THREADS ?= 3
EQUIV_WALL_S ?= 1200
EQUIV_FAULT_WALL_S ?= 300
EQUIV_RSS_GB ?= 8

# Libraries of the slow corner, macros included, as synthesis reads them
EQUIV_LIBS = $(shell echo 'source $(KIT); puts [join $$slow_libs]' | tclsh)
equiv_comma := ,
equiv_space := $(subst x,,x x)
EQUIV_LIB_LIST = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(EQUIV_LIBS)))

# Netlists and stages come from the synthesis and final stages
$(FLOW)/final/$(TOP).v: $(FLOW)/final/$(TOP).odb
$(FLOW)/synth/stages/hints.lec: $(FLOW)/synth/$(TOP).synth.v

# Reference
# Scan outputs are tied low in the RTL and driven by the chains in layout, so they leave both designs.
$(EQUIV_OUT)/ref/$(TOP).ref.v: $(EQUIV_RTL) $(KIT) tools/equiv.mk
	@mkdir -p $(@D)
	@echo "equiv: reference from the RTL, log in $(@D)/ref.log"
	@taskset -c $(EQUIV_CPUS) gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) \
	    $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) --threads $(EQUIV_THREADS) \
	    --findings $(@D)/findings.txt -o $(abspath $@) $(EQUIV_RTL) > $(@D)/ref.log 2>&1 \
	    || { tail -20 $(@D)/ref.log; exit 1; }

# $(call equiv_job,NAME,NETLIST,WALL): proves NETLIST against the reference in $(EQUIV_OUT)/NAME
# eqcheck refuses a path through a link and inputs in its working folder, so it runs in the real path
# of $(EQUIV_OUT) with every input one folder below.
define equiv_job
	@test -f $(EQUIV_STAGES)/hints.lec || { echo "$(1): no synthesis stages in $(EQUIV_STAGES)"; exit 1; }
	@mkdir -p $(EQUIV_OUT)/$(1)
	@rm -f $(addprefix $(EQUIV_OUT)/$(1)/,job.yaml eqcheck.out eqcheck.log report.json exit_code)
	@python3 tools/equiv/remove_port.py --top $(TOP) $(addprefix --port ,$(EQUIV_REMOVED_PORTS)) \
	    $(2) $(EQUIV_OUT)/$(1)/$(TOP).v
	@sed -e 's|@TOP@|$(TOP)|g' -e 's|@NAME@|$(1)|g' -e 's|@LIBS@|$(EQUIV_LIB_LIST)|' \
	    -e "s|@STAGES@|$$(readlink -f $(EQUIV_STAGES))|" -e 's|@THREADS@|$(EQUIV_THREADS)|' \
	    -e 's|@WALL@|$(3)|' -e 's|@RSS@|$(EQUIV_RSS_GB)|' \
	    tools/equiv/job.yaml.in > $(EQUIV_OUT)/$(1)/job.yaml
	@echo "$(1): eqcheck running, log in $(EQUIV_OUT)/$(1)/eqcheck.log"
	@cd $$(readlink -f $(EQUIV_OUT)) && start=$$(date +%s) && \
	    { taskset -c $(EQUIV_CPUS) $(EQUIV) --config $(1)/job.yaml > $(1)/eqcheck.out 2>&1; echo $$? > $(1)/exit_code; } && \
	    { grep -h "Verdict" $(1)/eqcheck.out || tail -5 $(1)/eqcheck.out; } && \
	    echo "$(1) $$(( $$(date +%s) - start )) s, exit $$(cat $(1)/exit_code)" | tee $(1)/runtime.txt
endef

.PHONY: equiv equiv-synth equiv-fault

# Final netlist, only a pass (exit 0) counts
equiv: $(EQUIV_OUT)/ref/$(TOP).ref.v $(EQUIV_FINAL_NETLIST) $(EQUIV_STAGES)/hints.lec
	$(call equiv_job,final,$(EQUIV_FINAL_NETLIST),$(EQUIV_WALL_S))
	@test "$$(cat $(EQUIV_OUT)/final/exit_code)" = 0 || { echo "equiv: the final netlist is not proved equal to the RTL"; exit 1; }

# Synthesized netlist
equiv-synth: $(EQUIV_OUT)/ref/$(TOP).ref.v $(EQUIV_SYNTH_NETLIST) $(EQUIV_STAGES)/hints.lec
	$(call equiv_job,synth,$(EQUIV_SYNTH_NETLIST),$(EQUIV_WALL_S))
	@test "$$(cat $(EQUIV_OUT)/synth/exit_code)" = 0 || { echo "equiv-synth: the synthesized netlist is not proved equal to the RTL"; exit 1; }

# Bad input: the final netlist with one AND2 of the datapath turned into an OR2
# With free registers eqcheck mostly ends such a netlist with no answer (exit 2) rather than a difference
# (exit 1). Both fail the equiv target, while a refused job (3 to 5) would show nothing, so only 1 and 2 count.
equiv-fault: $(EQUIV_OUT)/ref/$(TOP).ref.v $(EQUIV_FINAL_NETLIST) $(EQUIV_STAGES)/hints.lec
	@mkdir -p $(EQUIV_OUT)/fault_input
	python3 tests/faults/make_and_to_or.py $(EQUIV_FINAL_NETLIST) $(EQUIV_OUT)/fault_input/$(TOP).v
	$(call equiv_job,fault,$(EQUIV_OUT)/fault_input/$(TOP).v,$(EQUIV_FAULT_WALL_S))
	@case "$$(cat $(EQUIV_OUT)/fault/exit_code)" in 1|2) echo "equiv-fault: the changed netlist fails, as it should";; \
	    *) echo "equiv-fault: the changed netlist was passed or the job could not run"; exit 1;; esac

# Drain port, gated, against its enable-hold form
# The port register is clocked through gates where the reference holds every flop with an enable, so the
# proof shows that each gate closes exactly when the hold would keep its flops. The netlist is also proved
# against the gated RTL, so the two RTL forms are equal through it.
DRAIN_EQUIV := $(EQUIV_OUT)/drain_port
DRAIN_HOLD := tests/drain_port_equiv/rab_drain_port_hold.sv
DRAIN_GATED := rtl/rab_drain_port.sv rtl/rab_clock_gate.sv
DRAIN_EQUIV_WALL_S ?= 120

# $(call drain_equiv_job,GOLDEN,TOP): proves the gated netlist against $(DRAIN_EQUIV)/GOLDEN.ref.v
define drain_equiv_job
	@sed -e 's|@GOLDEN@|$(1)|g' -e 's|@GOLDEN_TOP@|$(2)|' -e 's|@LIBS@|$(EQUIV_LIB_LIST)|' \
	    -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL@|$(DRAIN_EQUIV_WALL_S)|' -e 's|@RSS@|$(EQUIV_RSS_GB)|' \
	    tools/equiv/drain_port_job.yaml.in > $(DRAIN_EQUIV)/$(1).yaml
	@cd $$(readlink -f $(EQUIV_OUT)) && \
	    { taskset -c $(EQUIV_CPUS) $(EQUIV) --config drain_port/$(1).yaml > drain_port/$(1).out 2>&1; \
	      echo $$? > drain_port/$(1).exit; } && \
	    { grep -h "Verdict" drain_port/$(1).out || tail -5 drain_port/$(1).out; }
	@test "$$(cat $(DRAIN_EQUIV)/$(1).exit)" = 0 || { echo "equiv-drain-port: $(1) form not proved equal"; exit 1; }
endef

.PHONY: equiv-drain-port
equiv-drain-port: $(DRAIN_HOLD) $(DRAIN_GATED) tools/equiv/drain_port_job.yaml.in
	@rm -rf $(DRAIN_EQUIV)
	@mkdir -p $(DRAIN_EQUIV)
	@echo "equiv-drain-port: references and netlist, logs in $(DRAIN_EQUIV)"
	@taskset -c $(EQUIV_CPUS) gatesyn ref --top rab_drain_port_hold $(addprefix --lib ,$(EQUIV_LIBS)) \
	    --threads $(EQUIV_THREADS) -o $(abspath $(DRAIN_EQUIV))/hold.ref.v $(DRAIN_HOLD) \
	    > $(DRAIN_EQUIV)/hold_ref.log 2>&1 || { tail -20 $(DRAIN_EQUIV)/hold_ref.log; exit 1; }
	@taskset -c $(EQUIV_CPUS) gatesyn ref --top rab_drain_port $(addprefix --lib ,$(EQUIV_LIBS)) \
	    --threads $(EQUIV_THREADS) -o $(abspath $(DRAIN_EQUIV))/gated_rtl.ref.v $(DRAIN_GATED) \
	    > $(DRAIN_EQUIV)/gated_ref.log 2>&1 || { tail -20 $(DRAIN_EQUIV)/gated_ref.log; exit 1; }
	@taskset -c $(EQUIV_CPUS) gatesyn --top rab_drain_port $(addprefix --lib ,$(EQUIV_LIBS)) --same-polarity \
	    --threads $(EQUIV_THREADS) -o $(abspath $(DRAIN_EQUIV))/gated.v $(DRAIN_GATED) \
	    > $(DRAIN_EQUIV)/gated_synth.log 2>&1 || { tail -20 $(DRAIN_EQUIV)/gated_synth.log; exit 1; }
	$(call drain_equiv_job,hold,rab_drain_port_hold)
	$(call drain_equiv_job,gated_rtl,rab_drain_port)
