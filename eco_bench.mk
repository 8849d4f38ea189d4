# Mutants of release 1.3's patched RTL, each run on the tests that must catch it

ECO_MUTANTS := $(ECO)/mutants

# mutant.test pairs. Each run must end in BENCH FAIL and print the line that ECO_SAYS gives for its pair, so
# the runs print every error rather than the first twenty.
ECO_MUTANT_CASES := \
    restore_dropped.restored restore_dropped.late_answer restore_dropped.malformed_power \
    restore_dropped.off_reads restore_dropped.same_cycle \
    malformed_clears.malformed_power \
    clear_at_answer.restored clear_at_answer.late_answer \
    read_wins.same_cycle \
    revision_1_id.id \
    mask_select_0_0.head_positions mask_select_1_13.head_positions mask_select_2_6.head_positions \
    start_keeps_end.end_restart

ECO_SAYS.restore_dropped.restored := RESTORED 0, expected 1
ECO_SAYS.restore_dropped.late_answer := port monitor: restore between cycles
ECO_SAYS.restore_dropped.malformed_power := RESTORED 0, expected 1
ECO_SAYS.restore_dropped.off_reads := RESTORED reports, expected one in the first read of state 0
ECO_SAYS.restore_dropped.same_cycle := read after the one decoded in the restore cycle: POWER 00000000
ECO_SAYS.malformed_clears.malformed_power := read after two malformed reads: POWER 00000000
ECO_SAYS.clear_at_answer.restored := reports RESTORED with no restore since the last report
ECO_SAYS.clear_at_answer.late_answer := first read after the late answer: POWER 00000000
ECO_SAYS.read_wins.same_cycle := read after the one decoded in the restore cycle: POWER 00000000
ECO_SAYS.revision_1_id.id := read of 0 gave 52414201
ECO_SAYS.mask_select_0_0.head_positions := does not keep lane
ECO_SAYS.mask_select_1_13.head_positions := does not keep lane
ECO_SAYS.mask_select_2_6.head_positions := does not keep lane
ECO_SAYS.start_keeps_end.end_restart := restart 0 cycles behind an end update: END

ECO_MUTANT_NAMES := $(sort $(foreach case,$(ECO_MUTANT_CASES),$(basename $(case))))

.PHONY: eco-mutants

# Copy of the patched sources with one mutant on top
$(ECO_MUTANTS)/%/patched: $(ECO_SRC)/patched eco/mutants/%.patch
	@rm -rf $(@D)
	@mkdir -p $(@D)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(@D)/
	patch -p1 -s -d $(@D) < eco/mutants/$*.patch
	@touch $@

# $(call eco_mutant_case,MUTANT,TEST): the run, judged from its log, since the simulator ends with status 0
# after a failed test
define eco_mutant_case
$(ECO_MUTANTS)/$(1)/$(2).caught: $(ECO_MUTANTS)/$(1)/patched
	@rm -f $$@
	$(SIM) -I $(ECO_MUTANTS)/$(1)/tb -nospecify $(addprefix -v ,$(KIT_MODELS)) \
	    $(addprefix $(ECO_MUTANTS)/$(1)/,$(RTL_FILES) $(MACRO_MODELS) $(BENCH_FILES)) \
	    --top $(TOP)_tb --seed $(SIM_SEED) +test=$(2) +error_limit=100000 > $(ECO_MUTANTS)/$(1)/$(2).log 2>&1
	@grep -q "^BENCH FAIL" $(ECO_MUTANTS)/$(1)/$(2).log \
	    || { echo "eco-mutants: $(1) passes $(2), log in $(ECO_MUTANTS)/$(1)/$(2).log"; exit 1; }
	@grep -m1 -F '$(ECO_SAYS.$(1).$(2))' $(ECO_MUTANTS)/$(1)/$(2).log > $$@.new \
	    || { echo "eco-mutants: $(1) fails $(2) without '$(ECO_SAYS.$(1).$(2))', log in $(ECO_MUTANTS)/$(1)/$(2).log"; exit 1; }
	@mv $$@.new $$@
	@echo "eco-mutants: $(1) caught by $(2): $$$$(cat $$@)"
endef

$(foreach case,$(ECO_MUTANT_CASES),$(eval $(call eco_mutant_case,$(basename $(case)),$(subst .,,$(suffix $(case))))))

eco-mutants: $(foreach case,$(ECO_MUTANT_CASES),$(ECO_MUTANTS)/$(basename $(case))/$(subst .,,$(suffix $(case))).caught)
	@echo "eco-mutants: $(words $(ECO_MUTANT_CASES)) runs of $(words $(ECO_MUTANT_NAMES)) mutants, every one caught"
