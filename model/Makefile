# Protocol models of the reassembly buffer (Murphi, checked with rumur)

BUILD ?= $(abspath ../build/model)
THREADS ?= 4
RUN = BUILD=$(BUILD) THREADS=$(THREADS) ./run_model.sh

.PHONY: model messages pipeline counterexamples faults

model: messages pipeline counterexamples faults

# final models, every check must hold
messages:
	$(RUN) messages.m messages pass

pipeline:
	$(RUN) pipeline.m pipeline pass

# earlier rules, each run must reproduce its recorded trace
counterexamples:
	$(RUN) messages.m messages_late_duplicate "ownership: lane written outside" LATE_DUPLICATE_RULE=0
	$(RUN) messages.m messages_lost_scan "deadlock: the byte at the head is in" HEAD_ROW_FIX=0
	$(RUN) pipeline.m pipeline_late_duplicate "ownership: bank lane written outside" LATE_DUPLICATE_RULE=0
	$(RUN) pipeline.m pipeline_carry "data: drained byte never written" WRITTEN_MASK_FIX=0
	$(RUN) pipeline.m pipeline_lost_scan "deadlock: the byte at the head is in" HEAD_ROW_FIX=0

# known-bad variants, each check must fire
faults:
	$(RUN) messages.m messages_fault_window "ownership: lane written outside" FAULT=1
	$(RUN) messages.m messages_fault_trimmed_lanes "ownership: lane written outside" FAULT=2
	$(RUN) messages.m messages_fault_stale_row "data: head passes received bytes only" FAULT=3
	$(RUN) messages.m messages_fault_parity "data: head passes received bytes only" FAULT=4
	$(RUN) messages.m messages_fault_drain_twice "order: drain read does not continue" FAULT=5
	$(RUN) pipeline.m pipeline_fault_window "ownership: bank lane written outside" FAULT=1
	$(RUN) pipeline.m pipeline_fault_forward "data: merged lane written back with a stale value" FAULT=2
	$(RUN) pipeline.m pipeline_fault_merge_wait "bank conflict: drain read meets a merge read" FAULT=3
	$(RUN) pipeline.m pipeline_fault_stale_row "data: drained byte never written" FAULT=4
	$(RUN) pipeline.m pipeline_fault_pick "bank conflict: drain read meets a write" FAULT=5
