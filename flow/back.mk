# Layout back end: clock tree, routing, ECO, finishing and GDS
#
# The place-and-route tool and the simulator come from tools/tools.mk as
# $(PNR) (runs a Tcl script: $(PNR) -exit SCRIPT) and $(SIM_RUN) (compiles and
# runs a testbench from a file list: $(SIM_RUN) FILELIST TOP).

FLOW_BUILD ?= build/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PLACED_STAGE ?= 3_place
BACK_THREADS ?= 4
ROUTE_THREADS ?= 8
PYTHON ?= python3
KLAYOUT ?= klayout

back_libs = $(PLATFORM_DIR)/lib/NLDM
vt_libs = $(foreach vt,LVT RVT SLVT,\
  $(back_libs)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(back_libs)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(back_libs)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(back_libs)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(back_libs)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

# The SRAMs have one (typical) view, used at every corner with a 10% derate.
export MACRO_LIBS ?= $(back_libs)/fakeram_256x128.lib $(back_libs)/fakeram7_128x64.lib
export LIBS_SLOW ?= $(call vt_libs,SS)
export LIBS_TYPICAL ?= $(call vt_libs,TT)
export LIBS_FAST ?= $(call vt_libs,FF)
export SDC_FUNC ?= constraints/pag_func.sdc
export SDC_SHIFT ?= constraints/pag_shift.sdc
export SDC_MBIST ?= constraints/pag_mbist.sdc
export PLATFORM_DIR FLOW_BUILD PLACED_STAGE BACK_THREADS ROUTE_THREADS

# Cells that repair may not add (weak and scan-less cells), and the delay
# cells that the first pattern bars too, freed for hold repair alone
export BACK_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*
export HOLD_CELLS ?= HB*_ASAP7*

# Nets that test_mode and scan_en hold constant: the slew (in percent of each
# pin's limit) that their own repair keeps in hand at placement, clock tree,
# global route and ECO. On final-5 the slew on these nets grew by 15% from the
# global routes to extraction.
export TEST_NET_SLEW_MARGIN ?= 20

# Clock tree: times in ps, as the libraries have them. SLVT buffers: with LVT
# the latest arrival at SS was 413 ps against the 380 ps insertion limit.
# The two largest buffers drew 2.6 mW in final-5's tree (power-breakdown-1):
# the trunk's root is the one BUFx16f, and the tree builder starts each clock
# gate's branch with a BUFx8 at most (its root buffer). Each SRAM's own clock
# gate drives its clock pin: with the RVT gate of synthesis and a buffer behind
# it, the SRAMs came out up to 64 ps after the registers' mean arrival. An
# ICGx4 there, in place of an ICGx2, hangs each SRAM within 18 ps of its aim
# on the smaller tree below, where the ICGx2 left them up to 42 ps late.
export CTS_ROOT_BUF ?= BUFx16f_ASAP7_75t_SL
export CTS_BRANCH_ROOT_BUF ?= BUFx8_ASAP7_75t_SL
export CTS_BUF_LIST ?= BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
export CLOCK_GATE_CELLS ?= ICG*
export SRAM_CLOCK_GATE ?= ICGx4_ASAP7_75t_SL
export SRAM_CLOCK_BUF ?= BUFx12f_ASAP7_75t_SL
export SRAM_CLOCK_DELAY ?= 30
export SRAM_CLOCK_LEAD ?= 10
export SRAM_CLOCK_TRIES ?= 12

# Tree size. The tree draws power in both workloads alike, so its size sets
# the virus ratio. A skew target of 20 ps and leaves aimed at the libraries'
# 37.5 ps of slew gave 2,278 buffers and 5.0 mW in final-10; a 40 ps target
# (the specification allows 60, and the builder keeps 45 ps of it for routing)
# with leaves aimed at 44 ps (4/5 of the 55 ps sink limit) gave 1,407 buffers
# and 3.7 mW from the same placement (run tree-size-1).
export CTS_MAX_SKEW ?= 40
export CTS_MAX_SINK_SLEW ?= 55
export CTS_MAX_SLEW ?= 55
export CTS_NDR ?= half
export SETUP_MARGIN ?= 10
export HOLD_MARGIN ?= 5

# Routing
export SIGNAL_LAYERS ?= M2-M7
export CLOCK_LAYERS ?= M4-M7
# Capacity held back on each layer for the detailed router. Over the bank rows
# M1 to M4 are blocked, so M6 carries every horizontal route across them; the
# grid's stacks are already taken off its capacity.
export GRT_ADJUSTMENT ?= M2 0.3 M3 0.25 M4 0.25 M5 0.15 M6 0.15 M7 0.15

# ECO on the routed design
export ECO_ROUNDS ?= 2
export ECO_SETUP_MARGIN ?= 5
export ECO_HOLD_MARGIN ?= 3

# Finishing
export FILL_CELLS ?= $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

back_sdc = $(SDC_FUNC) $(SDC_SHIFT) $(SDC_MBIST) $(wildcard constraints/*.tcl)
back_logs = $(FLOW_BUILD)/logs
back_reports = $(FLOW_BUILD)/reports

# Each stage reads the database of the one before and writes its own .odb and
# .def. As in flow/flow.mk, a stage runs again only when the content of its
# inputs changes (the hash rule there); the settings above are in this file,
# which is an input of every stage.
define back_stage
	@test -n "$(PNR)" || { echo "PNR is not set (tools/tools.mk)"; exit 1; }
	@mkdir -p $(back_logs) $(back_reports)
	$(3) $(PNR) -exit $(1) > $(back_logs)/$(2).log 2>&1 || { tail -20 $(back_logs)/$(2).log; exit 1; }
endef

back_hooks = $(wildcard tools/hooks/*.tcl)
inputs_4_cts = flow/cts.tcl flow/test_net_slew.tcl flow/back.mk $(back_hooks) $(back_sdc) $(FLOW_BUILD)/$(PLACED_STAGE).odb
inputs_5_1_grt = flow/route.tcl flow/test_net_slew.tcl flow/back.mk $(back_hooks) $(back_sdc) $(FLOW_BUILD)/4_cts.odb
inputs_5_2_route = flow/route.tcl flow/test_net_slew.tcl flow/back.mk $(back_hooks) $(back_sdc) $(FLOW_BUILD)/5_1_grt.odb
inputs_5_3_eco = flow/eco.tcl flow/test_net_slew.tcl flow/back.mk $(back_hooks) $(back_sdc) $(FLOW_BUILD)/5_2_route.odb
inputs_6_final = flow/finish.tcl flow/test_net_slew.tcl flow/back.mk $(back_hooks) $(back_sdc) $(FLOW_BUILD)/5_3_eco.odb
inputs_6_gds = flow/gds.py flow/back.mk $(FLOW_BUILD)/6_final.def

$(FLOW_BUILD)/hash/4_cts.sha: $(FLOW_BUILD)/$(PLACED_STAGE).odb
$(FLOW_BUILD)/hash/5_1_grt.sha: $(FLOW_BUILD)/4_cts.odb
$(FLOW_BUILD)/hash/5_2_route.sha: $(FLOW_BUILD)/5_1_grt.odb
$(FLOW_BUILD)/hash/5_3_eco.sha: $(FLOW_BUILD)/5_2_route.odb
$(FLOW_BUILD)/hash/6_final.sha: $(FLOW_BUILD)/5_3_eco.odb
$(FLOW_BUILD)/hash/6_gds.sha: $(FLOW_BUILD)/6_final.odb

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/hash/4_cts.sha
	$(call back_stage,flow/cts.tcl,4_cts)

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/hash/5_1_grt.sha
	$(call back_stage,flow/route.tcl,5_1_grt,ROUTE_STEP=global)

$(FLOW_BUILD)/5_2_route.odb: $(FLOW_BUILD)/hash/5_2_route.sha
	$(call back_stage,flow/route.tcl,5_2_route,ROUTE_STEP=detail)

$(FLOW_BUILD)/5_3_eco.odb: $(FLOW_BUILD)/hash/5_3_eco.sha
	$(call back_stage,flow/eco.tcl,5_3_eco)

# The final stage also writes 6_final.def, .v, .sdc and .spef.
$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/hash/6_final.sha
	$(call back_stage,flow/finish.tcl,6_final)

$(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/6_final.spef: $(FLOW_BUILD)/6_final.odb

# GDS and picture by KLayout, from the final DEF and the platform's layer map
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/hash/6_gds.sha
	@mkdir -p $(back_logs) $(back_reports)
	$(KLAYOUT) -zz -r flow/gds.py -rd in_def=$(FLOW_BUILD)/6_final.def -rd out_gds=$@ \
	  -rd picture=$(back_reports)/layout.png -rd platform=$(PLATFORM_DIR) \
	  > $(back_logs)/6_gds.log 2>&1 || { tail -20 $(back_logs)/6_gds.log; exit 1; }

.PHONY: cts grt route eco finish gds back
cts: $(FLOW_BUILD)/4_cts.odb
grt: $(FLOW_BUILD)/5_1_grt.odb
route: $(FLOW_BUILD)/5_2_route.odb
eco: $(FLOW_BUILD)/5_3_eco.odb
finish: $(FLOW_BUILD)/6_final.odb
gds: $(FLOW_BUILD)/6_final.gds
back: gds
