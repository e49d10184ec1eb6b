SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
export TMPDIR ?= /tmp

.PHONY: all test ci vectors model-test bench mutants early check-floorplan signoff clean

all: place

include flow/flow.mk

# reference model and vectors
vectors:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m pytest -q model

# function checks of the sign-off tool
bench:
	$(SIGNOFF) run signoff/sts.toml --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run signoff/sts.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/mutants

# constraints and taps on the placed database
early: $(FLOW_DIR)/3_place.odb
	$(SIGNOFF) run signoff/sts.toml --early $(FLOW_DIR)/3_place.odb

check-floorplan: $(FLOW_DIR)/3_place.odb
	$(PYTHON) flow/check/check_floorplan.py $(FLOW_DIR)/3_place.odb

# what CI runs on every landing
test ci: model-test mutants flow-ci early check-floorplan

signoff:
	$(SIGNOFF) run signoff/sts.toml --out build/signoff/sts

clean:
	rm -rf build/flow build/signoff
