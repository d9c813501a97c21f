# Scan shift and four-state reset simulations

SHIFT_DB ?= build/barwon_bdm/final.odb
RESET_X_NETLIST ?= build/barwon_bdm/1_synth.v
RESET_X_DB ?=
SIM_TESTS = tests/shift_sim_fail.sh tests/reset_x_sim_fail.sh

.PHONY: shift-sim reset-x-sim sims-test

# Shift a pattern through every scan chain of the database's netlist
shift-sim:
	SHIFT_DB=$(SHIFT_DB) bash scripts/shift_sim.sh

# Check that no control output is unknown after reset, on the synthesized netlist or on RESET_X_DB
reset-x-sim:
	RESET_X_NETLIST=$(RESET_X_NETLIST) RESET_X_DB=$(RESET_X_DB) bash scripts/reset_x_sim.sh

# Show that each simulation fails on its broken netlist
sims-test:
	@passed=0; failed=0; \
	for test in $(SIM_TESTS); do \
	    echo "=== $$test"; \
	    if SHIFT_DB=$(SHIFT_DB) RESET_X_NETLIST=$(RESET_X_NETLIST) bash $$test; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "sims: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
