# Commands of the team's tools, and the rules that call their own options
#
# Synthesis: gatesyn. Place and route: laypnr. Simulation: poppy (and the
# Verilator that it wraps). Equivalence: eqcheck. Versions in tools/README.rst.

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

FLOW_BUILD ?= build/flow

# Synthesis at the slow corner; redone when the RTL, the script or the
# constraints change in content
inputs_1_synth = tools/synth.tcl design.json $(shell cat rtl/files.f) $(wildcard constraints/*.sdc constraints/*.tcl)

$(FLOW_BUILD)/hash/1_synth.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(inputs_1_synth) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_BUILD)/synth/pag.v: $(FLOW_BUILD)/hash/1_synth.sha
	@mkdir -p $(FLOW_BUILD)/logs
	$(SYNTH) tools/synth.tcl > $(FLOW_BUILD)/logs/1_synth.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/1_synth.log; exit 1; }

.PHONY: synth
synth: $(FLOW_BUILD)/synth/pag.v

# Four-state simulation of a file list with the simulator: $(SIM_RUN) FILELIST TOP [ARGS]
SIM_RUN ?= sh tools/sim_run.sh

include tools/equiv.mk
