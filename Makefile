# Top-level targets of the tpscan block. Flow stages come from flow/flow.mk.
SIGNOFF ?= signoff
PYTHON ?= python3
SIGNOFF_OUT := build/signoff

.PHONY: test ci function early model-test unit-tests cases signoff clean

include flow/flow.mk

# CONTINUOUS INTEGRATION
# The README's test command: function checks, the flow through global placement, the early sign-off run on the
# placed database and the floorplan check.
test ci:
	bash scripts/ci.sh

function:
	$(SIGNOFF) run signoff/$(BLOCK).toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/$(BLOCK).function

early: place
	$(SIGNOFF) run signoff/$(BLOCK).toml --early $(FLOW_BUILD)/place.odb --out $(SIGNOFF_OUT)/$(BLOCK).early

# MODEL AND UNIT TESTS
model-test:
	$(PYTHON) tests/model/run.py

cases:
	$(PYTHON) -m model.make_cases

unit-tests:
	$(MAKE) -C tests/spectrum

# SIGN-OFF
signoff:
	$(SIGNOFF) run signoff/$(BLOCK).toml --out $(SIGNOFF_OUT)/$(BLOCK)

clean:
	rm -rf build/$(BLOCK)
