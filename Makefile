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

# Edit a copy of the placed design and show that the rules fail on it: editing script, copy, failing rule, what was edited
# tests/flip_macro.tcl flips one SRAM, tests/move_unit.tcl moves soft_out out of its region and tests/move_staging.tcl moves one read staging flop 300 um from its SRAM pin.
define rules_fail_case
	EDITED_DB=build/ci/$(2).odb PLACED_DB=$(CI_PLACED) openroad -exit -no_init $(1) > build/ci/$(2).log 2>&1
	FLOORPLAN_DB=$(FLOW_BUILD)/floorplan.odb PLACED_DB=build/ci/$(2).odb \
	    openroad -exit -no_init -threads $(FLOW_THREADS) scripts/check_floorplan.tcl > build/ci/$(2).txt 2>&1; \
	    status=$$?; grep "^FAIL" build/ci/$(2).txt; \
	    if [ $$status -ne 0 ] && grep -q "^FAIL $(3)" build/ci/$(2).txt; then \
	        echo "the rules caught $(4)"; \
	    else \
	        echo "the rules did not catch $(4)"; exit 1; \
	    fi
endef

ci-floorplan-rules-fail: stitch
	@mkdir -p build/ci
	$(call rules_fail_case,tests/flip_macro.tcl,flipped,orientation,the flipped SRAM)
	$(call rules_fail_case,tests/move_unit.tcl,moved,region soft_out,soft_out outside its region)
	$(call rules_fail_case,tests/move_staging.tcl,staging,staging u_buffer_pool/u_burst_ram_0,the staging flop far from its SRAM)

# Continuous integration: every step above in order, then a summary line
ci:
	bash scripts/ci.sh

# Full sign-off: the layout to GDS, every check of the sign-off command and the project's own scripts
signoff:
	bash scripts/signoff.sh
