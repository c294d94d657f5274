# pag: RTL to GDS and sign-off

SIGNOFF ?= signoff
SIGNOFF_FLAGS ?=
PYTHON ?= python3
CONFIG = signoff/pag.toml
FLOW_BUILD ?= build/flow
export FLOW_BUILD

.PHONY: all flow bench function early ci signoff own-checks clean
all: flow

include tools/tools.mk
include flow/flow.mk
include flow/back.mk
include flow/checks.mk
include flow/views.mk
include model/model.mk
include tb/bench.mk

# Bench, coverage and mutants on the RTL
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Constraints and taps on the placed design, before routing
early: $(FLOW_BUILD)/3_place.def
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/3_place.def --out build/signoff/early

$(FLOW_BUILD)/3_place.def: $(FLOW_BUILD)/3_place.odb

# What CI runs on every landing: the RTL checks with coverage and mutants, a
# short bench at 16 tracker entries, the
# flow at full size through placement, the early sign-off, the equivalence of
# the placed netlist with the RTL and the floorplan check. The back end runs in
# make signoff, which takes longer than CI may.
# A step that fails stops CI unless signoff/pending lists it as open, under
# the key flow:STEP.
ci:
	sh scripts/ci_step.sh function $(MAKE) function
	sh scripts/ci_step.sh bench16 $(MAKE) bench16
	sh scripts/ci_step.sh place $(MAKE) place
	sh scripts/ci_step.sh early $(MAKE) early
	sh scripts/ci_step.sh equiv $(MAKE) equiv
	sh scripts/ci_step.sh test_equiv $(MAKE) test-equiv
	sh scripts/ci_step.sh check_floorplan $(MAKE) check-floorplan
	sh scripts/ci_step.sh test_check_floorplan $(MAKE) test-check-floorplan
	@echo "CI: every step passed or is listed as open"

# The whole sign-off with the project's own measurement scripts
flow: gds

# The sign-off run on the power virus, the power and drop on the sustained
# workload, then our own checks; each runs even when one before it failed
# (-k: a failing own check does not keep the others from running).
# SIGNOFF_FLAGS=--record writes runs/signoff.csv from the virus run.
signoff: flow
	@status=0; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/pag-virus || status=1; \
	$(SIGNOFF) run $(CONFIG) -D workload=workload --only power,ir --out build/signoff/pag-workload || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

own-checks: back-checks virus-ratio test-back-checks test-check-floorplan

clean:
	rm -rf build/flow build/signoff build/views
