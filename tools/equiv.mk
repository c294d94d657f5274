# Equivalence of the flow's last netlist (the routed one) and of the placed
# one with the RTL, and of a broken copy of the routed one

EQUIV_NETLIST ?= $(FLOW_BUILD)/6_final.v
EQUIV_BUILD ?= build/equiv
export EQUIV_BUILD

.PHONY: equiv equiv-placed test-equiv

equiv:
	bash tools/equiv.sh $(EQUIV_NETLIST) routed

equiv-placed:
	bash tools/equiv.sh $(FLOW_BUILD)/3_place.v placed

# hw_ready and st_valid trade drivers, which the checker has to refute with a
# trace (exit 1). A failure for any other reason fails this test as well.
test-equiv:
	@mkdir -p $(EQUIV_BUILD)
	sed -f tests/cases/equiv/swap_ready_valid.sed $(EQUIV_NETLIST) > $(EQUIV_BUILD)/swapped.v
	@if cmp -s $(EQUIV_NETLIST) $(EQUIV_BUILD)/swapped.v; then echo "test-equiv: the swap changed nothing"; exit 1; fi
	@bash tools/equiv.sh $(EQUIV_BUILD)/swapped.v swapped | tee $(EQUIV_BUILD)/swapped.log; \
	if tail -1 $(EQUIV_BUILD)/swapped.log | grep -qx 'equiv: FAIL' && grep -q '^eqcheck: exit 1 ' $(EQUIV_BUILD)/swapped.log; then \
	  echo "test-equiv: PASS (the swapped netlist was refuted)"; \
	else \
	  echo "test-equiv: FAIL (the swapped netlist was not refuted)"; exit 1; \
	fi
