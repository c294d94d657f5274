# Hand-off views of the final layout, and the integration notes' tables and pictures
#
# The place-and-route tool ($(PNR) from tools/tools.mk) writes the views from
# the final database in $(VIEWS_FROM).

VIEWS_BUILD ?= build/views
VIEWS_FROM ?= $(FLOW_BUILD)
VIEWS_THREADS ?= 4
OPENROAD ?= openroad
STA ?= sta
KLAYOUT ?= klayout
PYTHON ?= python3
export VIEWS_BUILD VIEWS_FROM VIEWS_THREADS

view_modes = func shift mbist
view_corners = slow typical fast
views_logs = $(VIEWS_BUILD)/logs
views_final = $(VIEWS_FROM)/6_final.odb
views_sdc = $(SDC_FUNC) $(SDC_SHIFT) $(SDC_MBIST) $(wildcard constraints/*.tcl)

define view_session
	@test -n "$(PNR)" || { echo "PNR is not set (tools/tools.mk)"; exit 1; }
	@mkdir -p $(views_logs)
	$(2) $(PNR) -exit flow/views.tcl > $(views_logs)/$(1).log 2>&1 || { tail -20 $(views_logs)/$(1).log; exit 1; }
	@grep '^views: ' $(views_logs)/$(1).log
endef

# Abstract and netlists
$(VIEWS_BUILD)/pag.lef $(VIEWS_BUILD)/pag.v $(VIEWS_BUILD)/pag_pwr.v &: $(views_final) flow/views.tcl
	$(call view_session,abstract,VIEW_STEP=abstract)

# Constraints of each mode, and the func constraints without drivers that the
# timing models are made from
$(VIEWS_BUILD)/pag_func.sdc $(VIEWS_BUILD)/pag_func_model.sdc &: $(views_final) flow/views.tcl $(views_sdc)
	$(call view_session,constraints_func,VIEW_STEP=constraints VIEW_MODE=func)

$(VIEWS_BUILD)/pag_shift.sdc: $(views_final) flow/views.tcl $(views_sdc)
	$(call view_session,constraints_shift,VIEW_STEP=constraints VIEW_MODE=shift)

$(VIEWS_BUILD)/pag_mbist.sdc: $(views_final) flow/views.tcl $(views_sdc)
	$(call view_session,constraints_mbist,VIEW_STEP=constraints VIEW_MODE=mbist)

# Parasitics and timing model of each corner
$(VIEWS_BUILD)/pag_%.lib $(VIEWS_BUILD)/pag_%.spef: $(views_final) flow/views.tcl $(VIEWS_BUILD)/pag_func_model.sdc
	$(call view_session,timing_$*,VIEW_STEP=timing VIEW_CORNER=$*)

# The flow's GDS is the merged one: the DEF's wiring with the kit's cell
# layouts (flow/gds.py)
$(VIEWS_BUILD)/pag.gds: $(VIEWS_FROM)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

views_files = $(addprefix $(VIEWS_BUILD)/,pag.gds pag.lef pag.v pag_pwr.v \
  $(foreach mode,$(view_modes),pag_$(mode).sdc) $(foreach corner,$(view_corners),pag_$(corner).lib pag_$(corner).spef))

# The read-back: abstract and models, power netlist and GDS once, then the
# netlist with each corner's parasitics under every mode's constraints. An
# object that a written constraint names but the netlist lacks is only a
# warning in sta, so every warning fails the check but two of the kit's own:
# timing groups on output pins in its libraries (1212) and the tap cells,
# which have no timing view (198).
$(VIEWS_BUILD)/readback.txt: $(views_files) flow/views_check.tcl flow/views_gds.py
	@mkdir -p $(views_logs)
	@rm -f $@
	VIEW_CHECK=abstract $(OPENROAD) -no_init -no_splash -threads $(VIEWS_THREADS) -exit flow/views_check.tcl > $(views_logs)/check_abstract.log 2>&1 || { tail -20 $(views_logs)/check_abstract.log; exit 1; }
	VIEW_CHECK=power $(OPENROAD) -no_init -no_splash -threads $(VIEWS_THREADS) -exit flow/views_check.tcl > $(views_logs)/check_power.log 2>&1 || { tail -20 $(views_logs)/check_power.log; exit 1; }
	$(KLAYOUT) -zz -r flow/views_gds.py -rd gds=$(VIEWS_BUILD)/pag.gds -rd lef=$(VIEWS_BUILD)/pag.lef > $(views_logs)/check_gds.log 2>&1 || { tail -20 $(views_logs)/check_gds.log; exit 1; }
	@for corner in $(view_corners); do \
	  log=$(views_logs)/check_timing_$$corner.log; \
	  echo "VIEW_CHECK=timing VIEW_CORNER=$$corner $(STA) -no_init -no_splash -exit flow/views_check.tcl"; \
	  VIEW_CHECK=timing VIEW_CORNER=$$corner $(STA) -no_init -no_splash -exit flow/views_check.tcl > $$log 2>&1 \
	    || { tail -20 $$log; exit 1; }; \
	  if grep -E '^(Warning|Error)' $$log | grep -v -E '^Warning (198|1212):'; then \
	    echo "views: FAIL unexpected warnings in $$log"; exit 1; \
	  fi; \
	done
	@cat $(foreach check,abstract power gds $(addprefix timing_,$(view_corners)),$(views_logs)/check_$(check).log) | grep '^views: ' > $@.new
	@if grep -q '^views: FAIL' $@.new; then cat $@.new; exit 1; fi
	@mv $@.new $@

.PHONY: views
views: $(VIEWS_BUILD)/readback.txt
	@cat $<
	@echo "views: every view of $(VIEWS_FROM) written to $(VIEWS_BUILD) and read back"

# One session at a time, even under make -j: each holds the whole layout.
.NOTPARALLEL: views $(VIEWS_BUILD)/readback.txt

# Integration notes: the pin, bump and keep-out tables from the final DEF,
# and the drop maps from sign-off's analysis of both workloads. Each map is
# titled with its run, given on the command line, for example
# make drop-maps DROP_VIRUS_RUN=signoff-4 DROP_WORKLOAD_RUN=signoff-4w
DROP_VIRUS ?= build/signoff/pag-virus/ir
DROP_WORKLOAD ?= build/signoff/pag-workload/ir
DROP_DEF ?= $(VIEWS_FROM)/6_final.def

.PHONY: pin-table drop-maps
pin-table: $(VIEWS_FROM)/6_final.def
	$(PYTHON) scripts/pin_table.py $< -o doc/integration_pins.rst

drop-maps:
	@test -n "$(DROP_VIRUS_RUN)" -a -n "$(DROP_WORKLOAD_RUN)" || { echo "drop-maps: name the runs, DROP_VIRUS_RUN and DROP_WORKLOAD_RUN"; exit 1; }
	$(PYTHON) scripts/drop_map.py $(DROP_VIRUS) --def $(DROP_DEF) -o doc/drop_virus.png \
	  --title "Static drop on the power virus, run $(DROP_VIRUS_RUN)"
	$(PYTHON) scripts/drop_map.py $(DROP_WORKLOAD) --def $(DROP_DEF) -o doc/drop_workload.png \
	  --title "Static drop on the sustained workload, run $(DROP_WORKLOAD_RUN)"
