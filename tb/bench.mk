# Bench runs at 16 tracker entries, one a die, where a die fills with its first unit

# The sign-off bench keeps the design's default of 64 entries, so these runs
# use a copy of the bench with its entry count and the instance's parameter
# set to 16. BENCH16_RTL can point at another copy of the RTL.
BENCH16_DIR ?= build/bench16
BENCH16_RTL ?= rtl
BENCH16_RUNS = test=turn test=fill,seed=3 test=fill,seed=8 test=sweep test=config
BENCH16_MODELS = tb/models/clock_gates.v tb/models/fakeram_256x128.v tb/models/fakeram7_128x64.v

.PHONY: bench16
bench16: $(BENCH16_DIR)/files.f
	@status=0; \
	for run in $(BENCH16_RUNS); do \
	  log=$(BENCH16_DIR)/$$run.log; \
	  $(SIM_RUN) $(BENCH16_DIR)/files.f pag_tb $$(echo +$$run | sed 's/,/ +/g') +period_ns=0.709 > $$log 2>&1; \
	  if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	    echo "bench16 $$run: pass"; \
	  else \
	    echo "bench16 $$run: FAIL, see $$log"; \
	    grep -m 5 -e '^ERROR' -e '^BENCH' $$log; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# The copy is checked for both edits, so that a moved line stops the run
# instead of running it at 64 entries.
$(BENCH16_DIR)/pag_tb.sv: tb/pag_tb.sv
	@mkdir -p $(@D)
	sed -e 's/^  localparam int TRACKER_ENTRIES = 64;/  localparam int TRACKER_ENTRIES = 16;/' \
	    -e 's/^  pag dut (/  pag #(.TRACKER_ENTRIES(TRACKER_ENTRIES)) dut (/' $< > $@.new
	@test "$$(grep -c -e '^  localparam int TRACKER_ENTRIES = 16;' \
	    -e '^  pag #(.TRACKER_ENTRIES(TRACKER_ENTRIES)) dut (' $@.new)" = 2 \
	  || { echo "bench16: the entry count or the instance line of tb/pag_tb.sv has moved"; exit 1; }
	@mv $@.new $@

$(BENCH16_DIR)/files.f: rtl/files.f $(BENCH16_DIR)/pag_tb.sv FORCE
	@for file in $$(cat rtl/files.f); do echo $(BENCH16_RTL)/$${file#rtl/}; done > $@
	@for file in $(BENCH16_MODELS) tb/pag_tb_pkg.sv $(BENCH16_DIR)/pag_tb.sv; do echo $$file; done >> $@
