# Ijiraq-IDWT build

SHELL := /bin/bash
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4

.PHONY: all cases model bench function early-engine early-top floorplan-check ci signoff-engine signoff-top clean

all: ci

include flow/flow.mk
-include flow/backend.mk

# Regenerate the test cases from the bit-true model
cases:
	python3 model/gen_cases.py --all

# Model-check the staging protocol (outside CI)
model:
	bash model/run_models.sh

# Run the testbench through sign-off
bench:
	$(SIGNOFF) run signoff/ijiraq_idwt.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

# Check the function: lock, design description, testbench and mutants
function:
	$(SIGNOFF) run signoff/ijiraq_idwt.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/function

# Hold the placed engine to the floorplan and scan targets
floorplan-check: $(ENGINE_BUILD)/3_place.odb
	CHECK_LEVELS=idwt_engine CHECK_DIR=$(FLOW_BUILD) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Check constraints and taps before routing
early-engine: $(ENGINE_BUILD)/3_place.odb
	$(SIGNOFF) run signoff/idwt_engine.toml --early $(ENGINE_BUILD)/3_place.odb -j $(SIGNOFF_CORES) --out build/signoff/early_engine

early-top: $(TOP_BUILD)/1_synth.v $(ENGINE_VIEWS)/idwt_engine_SS.lib
	$(SIGNOFF) run signoff/ijiraq_idwt.toml --early $(TOP_BUILD)/1_synth.v -j $(SIGNOFF_CORES) --out build/signoff/early_top

# CI: the function checks beside the engine's flow through placement
ci:
	$(MAKE) -j 2 function ci-flow

ci-flow: floorplan-check early-engine early-top

# Reset X check at both levels
xcheck:
	bash scripts/reset_xcheck.sh

clean:
	rm -rf build/*

# Spare gates and flops at the read root, after the top's placement
top-spares: $(TOP_BUILD)/3_place_spares.odb

$(TOP_BUILD)/3_place_spares.odb: $(TOP_BUILD)/3_place.odb flow/scripts/spares.tcl
	$(call openroad_stage,ijiraq_idwt,spares.tcl,3_spares)
