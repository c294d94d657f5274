# Protocol models (rumur); make model runs outside CI

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
export MODEL_THREADS MODEL_TIME_LIMIT

MODEL_CHECK := sh $(MODEL_DIR)/check.sh $(MODEL_BUILD)
MESSAGES := $(MODEL_DIR)/messages.m
TRACKER := $(MODEL_DIR)/tracker.m
ENTRY_WAIT := $(MODEL_DIR)/entry_wait.m
REFUSED := correct plane-page refused as an order violation
UNSERVED := waiting lookup served|served by the second entry freed
FOUR_ENTRIES := ENTRIES_PER_DIE=4 HOST_UNITS=5
FIRST_RULE := FIRST_HOLD=1 DIE_TURN=0 EARLY_HEADERS=0

.PHONY: model model-counterexamples

# the rules as proposed in the protocol model record; the last two runs put back the first hold
# and must find the entry-wait lock
model:
	$(MODEL_CHECK) messages $(MESSAGES) pass
	$(MODEL_CHECK) messages_one_entry $(MESSAGES) pass ENTRIES_PER_DIE=1
	$(MODEL_CHECK) messages_two_faults $(MESSAGES) pass FAULT_BUDGET=2 no-liveness
	$(MODEL_CHECK) tracker $(TRACKER) pass
	$(MODEL_CHECK) tracker_one_entry $(TRACKER) pass ENTRIES_PER_DIE=1
	$(MODEL_CHECK) entry_wait $(ENTRY_WAIT) pass
	$(MODEL_CHECK) entry_wait_two_faults $(ENTRY_WAIT) pass READBACK_UNITS=2 FAULT_BUDGET=2
	$(MODEL_CHECK) entry_wait_two_planes $(ENTRY_WAIT) pass ENTRIES_PER_DIE=2 HOST_UNITS=3 UNIT_PAGES=2
	$(MODEL_CHECK) entry_wait_two_planes_two_faults $(ENTRY_WAIT) pass ENTRIES_PER_DIE=2 HOST_UNITS=3 UNIT_PAGES=2 FAULT_BUDGET=2 no-liveness
	$(MODEL_CHECK) entry_wait_four $(ENTRY_WAIT) pass $(FOUR_ENTRIES)
	$(MODEL_CHECK) entry_wait_four_two_planes $(ENTRY_WAIT) pass $(FOUR_ENTRIES) UNIT_PAGES=2 no-liveness
	$(MODEL_CHECK) entry_wait_first_hold $(ENTRY_WAIT) "$(UNSERVED)" $(FIRST_RULE)
	$(MODEL_CHECK) entry_wait_first_hold_four $(ENTRY_WAIT) "$(UNSERVED)" $(FIRST_RULE) $(FOUR_ENTRIES)

# each run switches one rule back to its first wording and must find its counterexample
model-counterexamples:
	$(MODEL_CHECK) messages_handover $(MESSAGES) "$(REFUSED)" HOLD_SAME_DIE=0 FAULT_BUDGET=0
	$(MODEL_CHECK) messages_index_range $(MESSAGES) "faulty plane-page stored" HIT_NEEDS_OPEN=0
	$(MODEL_CHECK) messages_entry_wait $(MESSAGES) "deadlock" WAIT_NEEDS_PASS=0 ENTRIES_PER_DIE=1
	$(MODEL_CHECK) messages_unit_order $(MESSAGES) "unit stored ahead of an earlier unit" STRICT_UNIT_ORDER=1
	$(MODEL_CHECK) tracker_own_commit $(TRACKER) "$(REFUSED)" HOLD_OWN_COMMIT=0 FAULT_BUDGET=0
	$(MODEL_CHECK) tracker_handover $(TRACKER) "$(REFUSED)" HOLD_SAME_DIE=0 FAULT_BUDGET=0
	$(MODEL_CHECK) tracker_index_range $(TRACKER) "faulty plane-page stored" HIT_NEEDS_OPEN=0
	$(MODEL_CHECK) tracker_entry_wait $(TRACKER) "deadlock" WAIT_NEEDS_PASS=0 ENTRIES_PER_DIE=1
	$(MODEL_CHECK) entry_wait_no_turn $(ENTRY_WAIT) "served by the second entry freed" DIE_TURN=0 READBACK_UNITS=2 FAULT_BUDGET=2 no-liveness
