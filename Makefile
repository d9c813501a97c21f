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

clean:
	rm -rf build/barwon_bdm build/signoff

# Continuous integration: every step above in order, then a summary line
ci:
	bash scripts/ci.sh
