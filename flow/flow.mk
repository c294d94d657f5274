# Layout front end: floorplan, taps, power grid, scan and placement
#
# The synthesis rule and the tool commands ($(PNR) -exit SCRIPT) come from
# tools/tools.mk. Each stage reads the database of the one before and writes its
# own .odb, with a .def beside it for the open tools and sign-off.

FLOW_BUILD ?= build/flow
FRONT_LOGS = $(FLOW_BUILD)/logs
FRONT_REPORTS = $(FLOW_BUILD)/reports
PYTHON ?= python3
OPENROAD ?= openroad

front_sdc = $(wildcard constraints/*.sdc constraints/*.tcl)

# A stage runs again only when the content of its inputs changes. The inputs'
# hashes are kept in a .sha file that is rewritten only when they differ, so
# that make's dates follow content rather than the time a file was written.
.PHONY: FORCE
FORCE:

$(FLOW_BUILD)/hash/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(inputs_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

define front_stage
	@test -n "$(PNR)" || { echo "PNR is not set (tools/tools.mk)"; exit 1; }
	@mkdir -p $(FRONT_LOGS) $(FRONT_REPORTS)
	FLOW_BUILD=$(FLOW_BUILD) $(PNR) -exit $(1) > $(FRONT_LOGS)/$(2).log 2>&1 || { tail -20 $(FRONT_LOGS)/$(2).log; exit 1; }
endef

inputs_2_1_floorplan = flow/floorplan.tcl flow/libraries.tcl $(FLOW_BUILD)/synth/pag.v $(front_sdc)
inputs_2_2_taps = flow/taps.tcl flow/libraries.tcl $(FLOW_BUILD)/2_1_floorplan.odb
inputs_2_3_pdn = flow/pdn.tcl flow/libraries.tcl $(FLOW_BUILD)/2_2_taps.odb
inputs_2_4_scan_swap = flow/scan_swap.tcl flow/libraries.tcl $(FLOW_BUILD)/2_3_pdn.odb
inputs_3_1_global_place = flow/global_place.tcl flow/libraries.tcl $(FLOW_BUILD)/2_4_scan_swap.odb $(front_sdc)
inputs_3_2_scan_stitch = flow/scan_stitch.tcl flow/libraries.tcl $(FLOW_BUILD)/3_1_global_place.odb
inputs_3_place = flow/detail_place.tcl flow/test_net_slew.tcl flow/libraries.tcl $(FLOW_BUILD)/3_2_scan_stitch.odb $(front_sdc)

# The hash of a stage needs the database of the stage before
$(FLOW_BUILD)/hash/2_1_floorplan.sha: $(FLOW_BUILD)/synth/pag.v
$(FLOW_BUILD)/hash/2_2_taps.sha: $(FLOW_BUILD)/2_1_floorplan.odb
$(FLOW_BUILD)/hash/2_3_pdn.sha: $(FLOW_BUILD)/2_2_taps.odb
$(FLOW_BUILD)/hash/2_4_scan_swap.sha: $(FLOW_BUILD)/2_3_pdn.odb
$(FLOW_BUILD)/hash/3_1_global_place.sha: $(FLOW_BUILD)/2_4_scan_swap.odb
$(FLOW_BUILD)/hash/3_2_scan_stitch.sha: $(FLOW_BUILD)/3_1_global_place.odb
$(FLOW_BUILD)/hash/3_place.sha: $(FLOW_BUILD)/3_2_scan_stitch.odb

$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_BUILD)/hash/2_1_floorplan.sha
	$(call front_stage,flow/floorplan.tcl,2_1_floorplan)

$(FLOW_BUILD)/2_2_taps.odb: $(FLOW_BUILD)/hash/2_2_taps.sha
	$(call front_stage,flow/taps.tcl,2_2_taps)

# The power grid also writes the bump centres for the sign-off drop analysis
$(FLOW_BUILD)/2_3_pdn.odb: $(FLOW_BUILD)/hash/2_3_pdn.sha
	$(call front_stage,flow/pdn.tcl,2_3_pdn)

$(FLOW_BUILD)/2_4_scan_swap.odb: $(FLOW_BUILD)/hash/2_4_scan_swap.sha
	$(call front_stage,flow/scan_swap.tcl,2_4_scan_swap)

$(FLOW_BUILD)/3_1_global_place.odb: $(FLOW_BUILD)/hash/3_1_global_place.sha
	$(call front_stage,flow/global_place.tcl,3_1_global_place)

$(FLOW_BUILD)/3_2_scan_stitch.odb: $(FLOW_BUILD)/hash/3_2_scan_stitch.sha
	$(call front_stage,flow/scan_stitch.tcl,3_2_scan_stitch)

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/hash/3_place.sha
	$(call front_stage,flow/detail_place.tcl,3_place)

$(FLOW_BUILD)/power_sources.toml $(FLOW_BUILD)/reports/scan_chains.rpt: $(FLOW_BUILD)/3_place.odb

# Reports on the placed design: worst paths, congestion and a picture
$(FLOW_BUILD)/reports/place_timing.rpt: $(FLOW_BUILD)/3_place.odb flow/place_reports.tcl
	$(call front_stage,flow/place_reports.tcl,3_reports)
	@sed -n '/Final congestion report/,/Total wirelength/p' $(FRONT_LOGS)/3_reports.log > $(FRONT_REPORTS)/place_congestion.rpt

$(FLOW_BUILD)/reports/place.png: $(FLOW_BUILD)/3_place.odb flow/picture.tcl
	@mkdir -p $(FRONT_REPORTS)
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(FLOW_BUILD) $(OPENROAD) -exit flow/picture.tcl > $(FRONT_LOGS)/3_picture.log 2>&1 \
	  || { tail -20 $(FRONT_LOGS)/3_picture.log; exit 1; }

.PHONY: floorplan taps pdn scan-swap global-place scan-stitch place place-reports front
floorplan: $(FLOW_BUILD)/2_1_floorplan.odb
taps: $(FLOW_BUILD)/2_2_taps.odb
pdn: $(FLOW_BUILD)/2_3_pdn.odb
scan-swap: $(FLOW_BUILD)/2_4_scan_swap.odb
global-place: $(FLOW_BUILD)/3_1_global_place.odb
scan-stitch: $(FLOW_BUILD)/3_2_scan_stitch.odb
place: $(FLOW_BUILD)/3_place.odb
place-reports: $(FLOW_BUILD)/reports/place_timing.rpt $(FLOW_BUILD)/reports/place.png
front: place place-reports check-floorplan

# The placed design held to the floorplan and scan targets, and the check's own
# test: it must fail on a small bad layout
.PHONY: check-floorplan test-check-floorplan
check-floorplan: $(FLOW_BUILD)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py $(FLOW_BUILD)/3_place.def

test-check-floorplan:
	@echo "expecting a failure: check_floorplan"; \
	if $(PYTHON) scripts/check_floorplan.py tests/cases/check_floorplan/bad.def; then \
	  echo "check_floorplan: the check passed a bad input"; exit 1; \
	else echo "check_floorplan: failed as it should"; fi
