# Our own measurements of the final layout, and the bad inputs that each must fail on

export CLOCK_SKEW_LIMIT ?= 60
export CLOCK_LATENCY_LIMIT ?= 380
STA ?= sta
VIRUS_REPORT ?= build/signoff/pag-virus/report.json
WORKLOAD_REPORT ?= build/signoff/pag-workload/report.json
CHAIN_REPORT ?= $(FLOW_BUILD)/reports/scan_chains.rpt
XPROP_NETLIST ?= $(FLOW_BUILD)/6_final.v

# Each mode and corner is timed in a session of its own, so that no corner
# mixes into another's clock arrivals.
# The nine sessions run CLOCK_REPORT_JOBS at a time; each prints its result
# lines, and a session without one fails the check.
CLOCK_REPORT_JOBS ?= 3
define clock_report
	@mkdir -p $(back_logs); \
	for mode in func shift mbist; do for corner in slow typical fast; do echo $$mode $$corner; done; done | \
	  xargs -P $(CLOCK_REPORT_JOBS) -L 1 sh -c 'MODE=$$0 CORNER=$$1 NETLIST=$(1) SPEF=$(2) SDC_FUNC=$(3) SDC_SHIFT=$(4) SDC_MBIST=$(5) \
	    $(STA) -no_init -no_splash -exit scripts/clock_report.tcl > $(back_logs)/clock_report_$(6)$$0_$$1.log 2>&1'; \
	status=$$?; \
	for mode in func shift mbist; do for corner in slow typical fast; do \
	  log=$(back_logs)/clock_report_$(6)$${mode}_$$corner.log; \
	  grep -E '^(func|shift|mbist) ' $$log || { echo "$$mode $$corner: no result, see $$log"; status=1; }; \
	  grep -q -E '^(func|shift|mbist) .* OVER' $$log && status=1; \
	done; done; \
	if [ $$status -ne 0 ]; then echo "clock_report: FAIL"; exit 1; fi; echo "clock_report: PASS"
endef

# Where the hold cells of the final layout sit and why: func, shift and mbist
# at FF and func at SS, merged into tables (a record, not a gate)
HOLD_CENSUS_DIR ?= $(FLOW_BUILD)/hold_census
.PHONY: hold-census
hold-census: $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(HOLD_CENSUS_DIR)
	printf '%s\n' "func fast" "shift fast" "mbist fast" "func slow" | \
	  xargs -P 2 -L 1 sh -c 'MODE=$$0 CORNER=$$1 NETLIST=$(FLOW_BUILD)/6_final.v SPEF=$(FLOW_BUILD)/6_final.spef \
	    OUT=$(HOLD_CENSUS_DIR)/$$0_$$1.txt $(STA) -no_init -no_splash -exit scripts/hold_census.tcl \
	    > $(HOLD_CENSUS_DIR)/$$0_$$1.log 2>&1'
	$(PYTHON) scripts/hold_census.py $(HOLD_CENSUS_DIR)/census.rst $(HOLD_CENSUS_DIR)/func_fast.txt \
	  $(HOLD_CENSUS_DIR)/shift_fast.txt $(HOLD_CENSUS_DIR)/mbist_fast.txt $(HOLD_CENSUS_DIR)/func_slow.txt

.PHONY: clock-report vt-share virus-ratio xprop scan-shift back-checks
clock-report: $(FLOW_BUILD)/6_final.odb
	$(call clock_report,$(FLOW_BUILD)/6_final.v,$(FLOW_BUILD)/6_final.spef,$(SDC_FUNC),$(SDC_SHIFT),$(SDC_MBIST))

vt-share: $(FLOW_BUILD)/6_final.odb
	$(PYTHON) scripts/vt_share.py $(FLOW_BUILD)/6_final.v

virus-ratio:
	$(PYTHON) scripts/virus_ratio.py $(VIRUS_REPORT) $(WORKLOAD_REPORT)

xprop:
	$(PYTHON) scripts/xprop.py $(XPROP_NETLIST)

scan-shift: $(FLOW_BUILD)/6_final.odb
	$(PYTHON) scripts/scan_shift.py $(FLOW_BUILD)/6_final.v --chains $(CHAIN_REPORT)

back-checks: clock-report vt-share xprop scan-shift

# Each check must be seen to fail on its small bad input in tests/cases.
define expect_failure
	@echo "expecting a failure: $(1)"; \
	if $(2); then echo "$(1): the check passed a bad input"; exit 1; else echo "$(1): failed as it should"; fi
endef

.PHONY: test-clock-report test-vt-share test-virus-ratio test-xprop test-scan-shift test-back-checks
test-clock-report:
	$(call expect_failure,clock_report,$(MAKE) --no-print-directory clock-report-case)

.PHONY: clock-report-case
clock-report-case:
	$(call clock_report,tests/cases/clock_report/pag_skewed.v,,tests/cases/clock_report/pag.sdc,tests/cases/clock_report/pag.sdc,tests/cases/clock_report/pag.sdc,case_)

test-vt-share:
	$(call expect_failure,vt_share,$(PYTHON) scripts/vt_share.py tests/cases/vt_share/slvt_heavy.v)

test-virus-ratio:
	$(call expect_failure,virus_ratio,$(PYTHON) scripts/virus_ratio.py tests/cases/virus_ratio/virus.json tests/cases/virus_ratio/workload.json)

test-xprop:
	$(call expect_failure,xprop,$(PYTHON) scripts/xprop.py tests/cases/xprop/pag_unreset.v --work $(FLOW_BUILD)/xprop_case)

test-scan-shift:
	$(call expect_failure,scan_shift,$(PYTHON) scripts/scan_shift.py tests/cases/scan_shift/pag_crossed.v --chains tests/cases/scan_shift/chains.rpt --work $(FLOW_BUILD)/scan_shift_case)

# The stages run the test-net slew check on their own databases. Its case is a
# small netlist in which a delay cell drives the test enables of 48 clock gates.
.PHONY: test-test-net-slew
test-test-net-slew:
	@mkdir -p $(back_logs)
	$(call expect_failure,test_net_slew,$(PNR) -exit tests/cases/test_net_slew/check.tcl > $(back_logs)/test_net_slew_case.log 2>&1)

test-back-checks: test-clock-report test-vt-share test-virus-ratio test-xprop test-scan-shift test-test-net-slew

# CI's gates on the routed design: router markers after the ECO and at the
# end, unrouted nets and opens, the slack of every scene on the extracted
# wires, and illegal macros and unconnected supply pins, each read from the
# flow's own reports
ROUTED_REPORTS = $(FLOW_BUILD)/reports

.PHONY: check-routed-markers check-routed-wiring check-routed-slack check-routed-structure test-check-routed
check-routed-markers:
	$(PYTHON) scripts/check_routed.py markers $(ROUTED_REPORTS)/5_3_eco_drc.rpt $(ROUTED_REPORTS)/6_drc.rpt

check-routed-wiring:
	$(PYTHON) scripts/check_routed.py wiring $(ROUTED_REPORTS)/6_wiring.rpt

check-routed-slack:
	$(PYTHON) scripts/check_routed.py slack $(ROUTED_REPORTS)/6_final_slack.rpt

check-routed-structure:
	$(PYTHON) scripts/check_routed.py structure $(ROUTED_REPORTS)/6_structure.rpt

# Each case must fail with the gate's own verdict, not a crash
routed_cases = tests/cases/check_routed
define expect_gate_failure
	@echo "expecting a failure: check_routed $(1) on $(2)"; mkdir -p $(back_logs); \
	$(PYTHON) scripts/check_routed.py $(1) $(routed_cases)/$(2) > $(back_logs)/check_routed_case.log 2>&1; \
	status=$$?; cat $(back_logs)/check_routed_case.log; \
	if [ $$status -eq 1 ] && grep -q '^check_routed: FAIL' $(back_logs)/check_routed_case.log; then \
	  echo "check_routed $(1): failed as it should"; \
	else echo "check_routed $(1): did not fail with its verdict on a bad input"; exit 1; fi
endef

test-check-routed:
	$(call expect_gate_failure,markers,markers_one.rpt)
	$(call expect_gate_failure,markers,markers_garbled.rpt)
	$(call expect_gate_failure,markers,no_such.rpt)
	$(call expect_gate_failure,wiring,wiring_open.rpt)
	$(call expect_gate_failure,wiring,wiring_unrouted.rpt)
	$(call expect_gate_failure,wiring,wiring_unchecked.rpt)
	$(call expect_gate_failure,slack,slack_negative.rpt)
	$(call expect_gate_failure,slack,slack_missing.rpt)
	$(call expect_gate_failure,structure,structure_overlap.rpt)
	$(call expect_gate_failure,structure,structure_unconnected.rpt)

# Directed benches on a copy of the RTL. Each has a variable NAME_RTL that can
# point at another copy, and its own folder under the build.
BENCH_MODELS = tb/models/clock_gates.v tb/models/fakeram_256x128.v tb/models/fakeram7_128x64.v

# The file list: $(call bench_files,FOLDER,RTL,BENCH)
define bench_files
	@mkdir -p $(1)
	@for file in $$(cat rtl/files.f); do echo $(2)/$${file#rtl/}; done > $(1)/files.f
	@for file in $(BENCH_MODELS) $(3); do echo $$file; done >> $(1)/files.f
endef

# One run and its verdict, from the log's last line: $(call bench_run,NAME,FOLDER,TOP,LOG,ARGS)
define bench_run
	@log=$(2)/$(4); \
	$(SIM_RUN) $(2)/files.f $(3) $(5) > $$log 2>&1; \
	grep -e '^RUN' $$log; grep -m 5 -e '^ERROR' $$log; tail -n 1 $$log; \
	if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then echo "$(1): pass"; \
	else echo "$(1): FAIL, see $$log"; exit 1; fi
endef

# A BIST start through the TAP while a plane-page's first header waits in the
# block: the run passes and the plane-page leaves as it would without BIST.
BIST_PAUSE_DIR ?= $(FLOW_BUILD)/bist_pause
BIST_PAUSE_RTL ?= rtl

.PHONY: test-bist-pause
test-bist-pause:
	$(call bench_files,$(BIST_PAUSE_DIR),$(BIST_PAUSE_RTL),tests/bist_pause_tb.sv)
	$(call bench_run,test-bist-pause,$(BIST_PAUSE_DIR),bist_pause_tb,bist_pause.log)

# Status reports from the sequencer and both intakes in the order they arose:
# completions a few cycles apart, reports of either intake held behind a full
# queue, and completions and intake faults (failing trailers and first
# headers) within four cycles of each other, with the queue full and empty.
STATUS_ORDER_DIR ?= $(FLOW_BUILD)/status_order
STATUS_ORDER_RTL ?= rtl

.PHONY: test-status-order
test-status-order:
	$(call bench_files,$(STATUS_ORDER_DIR),$(STATUS_ORDER_RTL),tests/status_order_tb.sv)
	$(call bench_run,test-status-order,$(STATUS_ORDER_DIR),status_order_tb,status_order.log)

# A configuration packet whose last beat lands beside a read-back first header:
# the header behind a failing or passing plane-page, or behind a report held by
# a full queue. The plane-page is in flight, and the answer is busy after it.
CONFIG_BOUNDARY_DIR ?= $(FLOW_BUILD)/config_boundary
CONFIG_BOUNDARY_RTL ?= rtl

.PHONY: test-config-boundary
test-config-boundary:
	$(call bench_files,$(CONFIG_BOUNDARY_DIR),$(CONFIG_BOUNDARY_RTL),tests/config_boundary_tb.sv)
	$(call bench_run,test-config-boundary,$(CONFIG_BOUNDARY_DIR),config_boundary_tb,config_boundary.log)

# A core reset while the BIST acknowledge crosses to tck, after a refused
# start, after an aborted run and after a run that finds a stuck bit. The
# bench runs twice, the second time with the stuck bit in the macro model.
BIST_RESET_DIR ?= $(FLOW_BUILD)/bist_reset
BIST_RESET_RTL ?= rtl
BIST_RESET_FAULT = +ram_stuck_addr=77 +ram_stuck_bit=3

.PHONY: test-bist-reset
test-bist-reset:
	$(call bench_files,$(BIST_RESET_DIR),$(BIST_RESET_RTL),tests/bist_reset_tb.sv)
	$(call bench_run,test-bist-reset reset runs,$(BIST_RESET_DIR),bist_reset_tb,bist_reset_reset.log)
	$(call bench_run,test-bist-reset fault runs,$(BIST_RESET_DIR),bist_reset_tb,bist_reset_fault.log,$(BIST_RESET_FAULT))
