# Named mutants of the RTL, each run on the tests that must catch it

NAMED_MUTANTS := build/mutants

# mutant.test pairs. Each run must end in BENCH FAIL and print the line that MUTANT_SAYS gives for its pair, so
# the runs print every error rather than the first twenty.
MUTANT_CASES := \
    restore_dropped.restored restore_dropped.late_answer restore_dropped.malformed_power \
    restore_dropped.off_reads restore_dropped.same_cycle \
    malformed_clears.malformed_power \
    clear_at_answer.restored clear_at_answer.late_answer \
    read_wins.same_cycle \
    revision_1_id.id \
    mask_select_0_0.head_positions mask_select_1_13.head_positions mask_select_2_6.head_positions \
    start_keeps_end.end_restart

MUTANT_SAYS.restore_dropped.restored := RESTORED 0, expected 1
MUTANT_SAYS.restore_dropped.late_answer := port monitor: restore between cycles
MUTANT_SAYS.restore_dropped.malformed_power := RESTORED 0, expected 1
MUTANT_SAYS.restore_dropped.off_reads := RESTORED reports, expected one in the first read of state 0
MUTANT_SAYS.restore_dropped.same_cycle := read after the one decoded in the restore cycle: POWER 00000000
MUTANT_SAYS.malformed_clears.malformed_power := read after two malformed reads: POWER 00000000
MUTANT_SAYS.clear_at_answer.restored := reports RESTORED with no restore since the last report
MUTANT_SAYS.clear_at_answer.late_answer := first read after the late answer: POWER 00000000
MUTANT_SAYS.read_wins.same_cycle := read after the one decoded in the restore cycle: POWER 00000000
MUTANT_SAYS.revision_1_id.id := read of 0 gave 52414201
MUTANT_SAYS.mask_select_0_0.head_positions := does not keep lane
MUTANT_SAYS.mask_select_1_13.head_positions := does not keep lane
MUTANT_SAYS.mask_select_2_6.head_positions := does not keep lane
MUTANT_SAYS.start_keeps_end.end_restart := restart 0 cycles behind an end update: END

MUTANT_NAMES := $(sort $(foreach case,$(MUTANT_CASES),$(basename $(case))))

.PHONY: named-mutants

# Copy of the sources with one mutant
$(NAMED_MUTANTS)/%/patched: $(RTL_FILES) $(MACRO_MODELS) $(wildcard tb/*) tests/mutants/%.patch
	@rm -rf $(@D)
	@mkdir -p $(@D)
	cp -r rtl tb $(@D)/
	patch -p1 -s -d $(@D) < tests/mutants/$*.patch
	@touch $@

# $(call mutant_case,MUTANT,TEST): the run, judged from its log, since the simulator ends with status 0
# after a failed test
define mutant_case
$(NAMED_MUTANTS)/$(1)/$(2).caught: $(NAMED_MUTANTS)/$(1)/patched
	@rm -f $$@
	$(SIM) -I $(NAMED_MUTANTS)/$(1)/tb -nospecify $(addprefix -v ,$(KIT_MODELS)) \
	    $(addprefix $(NAMED_MUTANTS)/$(1)/,$(RTL_FILES) $(MACRO_MODELS) $(BENCH_FILES)) \
	    --top $(TOP)_tb --seed $(SIM_SEED) +test=$(2) +error_limit=100000 > $(NAMED_MUTANTS)/$(1)/$(2).log 2>&1
	@grep -q "^BENCH FAIL" $(NAMED_MUTANTS)/$(1)/$(2).log \
	    || { echo "named-mutants: $(1) passes $(2), log in $(NAMED_MUTANTS)/$(1)/$(2).log"; exit 1; }
	@grep -m1 -F '$(MUTANT_SAYS.$(1).$(2))' $(NAMED_MUTANTS)/$(1)/$(2).log > $$@.new \
	    || { echo "named-mutants: $(1) fails $(2) without '$(MUTANT_SAYS.$(1).$(2))', log in $(NAMED_MUTANTS)/$(1)/$(2).log"; exit 1; }
	@mv $$@.new $$@
	@echo "named-mutants: $(1) caught by $(2): $$$$(cat $$@)"
endef

$(foreach case,$(MUTANT_CASES),$(eval $(call mutant_case,$(basename $(case)),$(subst .,,$(suffix $(case))))))

named-mutants: $(foreach case,$(MUTANT_CASES),$(NAMED_MUTANTS)/$(basename $(case))/$(subst .,,$(suffix $(case))).caught)
	@echo "named-mutants: $(words $(MUTANT_CASES)) runs of $(words $(MUTANT_NAMES)) mutants, every one caught"
