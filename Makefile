# Barwon-BDM build

# Tools
PYTHON ?= /usr/bin/python3
SIGNOFF ?= signoff
CONFIG := signoff/barwon_bdm.toml

.PHONY: all cases model-test check bench mutants ci signoff clean

all: place

# Reference model and test cases
cases:
	$(PYTHON) model/make_cases.py

model-test:
	$(PYTHON) -m pytest -q model

# Sign-off groups used while working; each run empties its own folder
check:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench

# Physical flow stages
include flow/flow.mk
include flow/checks.mk
include flow/sims.mk

clean:
	rm -rf build/barwon_bdm build/signoff

# Floorplan and scan rules on the globally placed database, as CI runs them
CI_PLACED = $(FLOW_BUILD)/stitch.odb

.PHONY: ci-floorplan-rules ci-floorplan-rules-fail

ci-floorplan-rules: stitch
	FLOORPLAN_DB=$(FLOW_BUILD)/floorplan.odb PLACED_DB=$(CI_PLACED) \
	    openroad -exit -no_init -threads $(FLOW_THREADS) scripts/check_floorplan.tcl

# Show that the rules fail on a copy with one SRAM flipped
ci-floorplan-rules-fail: stitch
	@mkdir -p build/ci
	PLACED_DB=$(CI_PLACED) FLIPPED_DB=build/ci/flipped.odb \
	    openroad -exit -no_init tests/flip_macro.tcl > build/ci/flip.log 2>&1
	FLOORPLAN_DB=$(FLOW_BUILD)/floorplan.odb PLACED_DB=build/ci/flipped.odb \
	    openroad -exit -no_init -threads $(FLOW_THREADS) scripts/check_floorplan.tcl > build/ci/flipped.txt 2>&1; \
	    status=$$?; grep "^FAIL" build/ci/flipped.txt; \
	    if [ $$status -ne 0 ] && grep -q "^FAIL orientation" build/ci/flipped.txt; then \
	        echo "the rules caught the flipped SRAM"; \
	    else \
	        echo "the rules did not catch the flipped SRAM"; exit 1; \
	    fi

# Continuous integration: every step above in order, then a summary line
ci:
	bash scripts/ci.sh

# Full sign-off: the layout to GDS, every check of the sign-off command and the project's own scripts
signoff:
	bash scripts/signoff.sh
