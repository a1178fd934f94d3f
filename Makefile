# Ijiraq-IDWT build

SHELL := /bin/bash
THREADS ?= 4
SIGNOFF ?= signoff

.PHONY: all cases model bench ci ci-function ci-early ci-flow signoff clean

all: ci

-include flow/flow.mk

# Regenerate the test cases from the bit-true model
cases:
	python3 model/gen_cases.py --all

# Model-check the staging protocol (outside CI)
model:
	bash model/run_models.sh

# Run the testbench through sign-off
bench:
	$(SIGNOFF) run signoff/ijiraq_idwt.toml --only lock,design,bench --out build/signoff/bench

# Check the function: lock, design, bench and mutants
ci-function:
	$(SIGNOFF) run signoff/ijiraq_idwt.toml --only lock,design,bench,mutants --out build/signoff/ci_function

# Place the engine and hold it to the floorplan targets
ci-flow: engine-place top-synth
	$(FLOW_CHECK) build/flow/idwt_engine

# Check constraints and taps before routing at both levels
ci-early: ci-flow
	$(SIGNOFF) run signoff/idwt_engine.toml --early $(ENGINE_PLACED_ODB) --out build/signoff/early_engine
	$(SIGNOFF) run signoff/ijiraq_idwt.toml --early $(TOP_SYNTH_NETLIST) --out build/signoff/early_top

ci: ci-function ci-early

clean:
	rm -rf build/*
