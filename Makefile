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
SIGNOFF_JOBS ?=
signoff_jobs = $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench $(signoff_jobs) --out build/signoff/bench

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants $(signoff_jobs) --out build/signoff/function

# Constraints and taps on the placed design, before routing, and on the
# finished design
.PHONY: early-routed
early: $(FLOW_BUILD)/3_place.def
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/3_place.def $(signoff_jobs) --out build/signoff/early

early-routed: $(FLOW_BUILD)/6_final.def
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/6_final.def $(signoff_jobs) --out build/signoff/early-routed

$(FLOW_BUILD)/3_place.def: $(FLOW_BUILD)/3_place.odb

# What CI runs on every landing, in lanes side by side:
# - ci-rtl: the bench with coverage and mutants, the short bench at 16
#   tracker entries, the BIST start beside a waiting header, the status
#   report order, a configuration packet beside a waiting read-back header
#   and a core reset during the BIST acknowledge
# - ci-place, then ci-route: the layout at full size through placement, then
#   the clock tree, global and detailed routing, the ECO and the finishing stage
# - ci-placed, beside ci-route: the early sign-off, the floorplan check and the
#   equivalence of the placed design
# - ci-routed and ci-routed-early, once the layout is finished: the gates of
#   flow/checks.mk, the equivalence of the routed netlist with the RTL, and
#   the early sign-off on the routed DEF
# Each check's bad-input test runs in its lane. A step that fails stops its
# lane unless signoff/pending lists it as open, under the key flow:STEP.
# The lanes that read a finished layout while another lane runs make on the
# flow take its files as they are (-o), so that two makes never rewrite the
# stages' hash files at once.
CI_RTL_JOBS ?= 6
ci_placed = -o $(FLOW_BUILD)/3_place.odb -o $(FLOW_BUILD)/3_place.def
ci_finished = -o $(FLOW_BUILD)/6_final.odb -o $(FLOW_BUILD)/6_final.def
.PHONY: ci-rtl ci-place ci-placed ci-route ci-routed ci-routed-early
ci:
	@$(MAKE) --no-print-directory -j 4 ci-rtl ci-placed ci-routed ci-routed-early
	@echo "CI: every step passed or is listed as open"

ci-rtl:
	sh scripts/ci_step.sh function $(MAKE) function SIGNOFF_JOBS=$(CI_RTL_JOBS)
	sh scripts/ci_step.sh bench16 $(MAKE) bench16
	sh scripts/ci_step.sh bist_pause $(MAKE) test-bist-pause
	sh scripts/ci_step.sh status_order $(MAKE) test-status-order
	sh scripts/ci_step.sh config_boundary $(MAKE) test-config-boundary
	sh scripts/ci_step.sh bist_reset $(MAKE) test-bist-reset

ci-place:
	sh scripts/ci_step.sh place $(MAKE) place

ci-placed: ci-place
	sh scripts/ci_step.sh early $(MAKE) $(ci_placed) early SIGNOFF_JOBS=4
	sh scripts/ci_step.sh check_floorplan $(MAKE) $(ci_placed) check-floorplan
	sh scripts/ci_step.sh test_check_floorplan $(MAKE) test-check-floorplan
	sh scripts/ci_step.sh equiv_placed $(MAKE) equiv-placed

ci-route: ci-place
	sh scripts/ci_step.sh route $(MAKE) finish

ci-routed: ci-route
	sh scripts/ci_step.sh routed_markers $(MAKE) check-routed-markers
	sh scripts/ci_step.sh routed_wiring $(MAKE) check-routed-wiring
	sh scripts/ci_step.sh routed_slack $(MAKE) check-routed-slack
	sh scripts/ci_step.sh routed_structure $(MAKE) check-routed-structure
	sh scripts/ci_step.sh test_check_routed $(MAKE) test-check-routed
	sh scripts/ci_step.sh test_test_net_slew $(MAKE) test-test-net-slew
	sh scripts/ci_step.sh equiv $(MAKE) equiv
	sh scripts/ci_step.sh test_equiv $(MAKE) test-equiv

ci-routed-early: ci-route
	sh scripts/ci_step.sh early_routed $(MAKE) $(ci_finished) early-routed SIGNOFF_JOBS=8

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
