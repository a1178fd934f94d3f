# Ijiraq-IDWT build

SHELL := /bin/bash
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4

.PHONY: all cases model bench function early-engine early-top floorplan-check ci signoff-engine signoff-top clean
.PHONY: signoff project-checks design-check flat-timing scan-check bump-sources engine-congestion top-markers unit-sizes
.PHONY: xcheck xcheck-netlist scan-inputs
.PHONY: eco-rtl eco-arbiter eco-bench eco-function eco-synth eco-layout eco-macros signoff-eco handoff handoff-eco
.PHONY: window-rate

all: ci

include flow/flow.mk
-include flow/backend.mk
-include flow/top_backend.mk

# Regenerate the test cases from the bit-true model
cases:
	python3 model/gen_cases.py

# Model-check the staging protocol (outside CI)
model:
	bash model/run_models.sh

# Run the testbench through sign-off
bench:
	$(SIGNOFF) run signoff/ijiraq_idwt.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

# Rate over a whole 4K window (outside CI)
# The case of one interior window of a six-level 4K frame is about 20 MB,
# so it is written under build/ for each port that takes the first stripe.
# The bench is built as sign-off builds it, and each run must reach the
# specification's rate.
WINDOW_BUILD := build/window_rate
WINDOW_PORTS := 0 1 2 3
WINDOW_CORES ?= 3
WINDOW_BENCH := $(WINDOW_BUILD)/obj/bench
WINDOW_CASES := $(foreach port,$(WINDOW_PORTS),$(WINDOW_BUILD)/port$(port)/k4_window/expect.hex)
WINDOW_MODELS := sim/fakeram7_256x256.v sim/fakeram7_64x28.v sim/fakeram_256x64.v sim/ICGx1_ASAP7_75t_R.v
WINDOW_RTL := $(sort $(wildcard rtl/common/*.v)) $(sort $(wildcard rtl/engine/*.v)) $(sort $(wildcard rtl/top/*.v))

window-rate: $(WINDOW_BENCH) $(WINDOW_CASES)
	@failed=""; \
	for port in $(WINDOW_PORTS); do \
	  log=$(WINDOW_BUILD)/port$$port.log; \
	  echo "window-rate: first stripe on port $$port, log in $$log"; \
	  start=$$(date +%s); \
	  $(WINDOW_BENCH) +verilator+seed+1 +test=window +case=$(WINDOW_BUILD)/port$$port/k4_window \
	    +max_cycles=2000000 +period_ns=0.943 | tee $$log | grep --line-buffered -E "^(window|progress|ERROR|BENCH)"; \
	  figure=$$(sed -n "s/^FIGURE window_pixels_per_kcycle //p" $$log); \
	  echo "window-rate: port $$port: $${figure:-no} pixels per 1000 core_clk cycles in $$(( $$(date +%s) - start )) s"; \
	  if ! grep -qx "BENCH PASS" $$log || grep -q "BENCH FAIL" $$log; then failed="$$failed $$port"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "window-rate: failed with the first stripe on port$$failed"; exit 1; fi; \
	echo "window-rate: every starting port reaches the rate"

$(WINDOW_BUILD)/port%/k4_window/expect.hex: $(addprefix model/,gen_cases.py idwt_model.py frames.py reference97.py storage_range.py)
	python3 model/gen_cases.py --case k4_window --first-port $* --out $(WINDOW_BUILD)/port$*

# The bench build follows sign-off's, with the project's own cell and SRAM models
$(WINDOW_BENCH): tb/ijiraq_idwt_tb.sv $(WINDOW_MODELS) $(WINDOW_RTL)
	mkdir -p $(WINDOW_BUILD)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(WINDOW_BUILD)/obj --cc --main --exe \
	  --prefix Vbench --top-module ijiraq_idwt_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
	  --output-split-cfuncs 1000 -Itb -Irtl/common -Irtl/engine -Irtl/top -I. $(WINDOW_MODELS) $(WINDOW_RTL) \
	  tb/ijiraq_idwt_tb.sv > $(WINDOW_BUILD)/build.log 2>&1 || (tail -20 $(WINDOW_BUILD)/build.log; false)
	$(MAKE) -s -C $(WINDOW_BUILD)/obj -f Vbench.mk -j $(WINDOW_CORES) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  > $(WINDOW_BUILD)/compile.log 2>&1 || (tail -20 $(WINDOW_BUILD)/compile.log; false)

# Check the function: lock, design description, testbench, coverage and mutants
function:
	$(SIGNOFF) run signoff/ijiraq_idwt.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function

# Hold the placed engine to the floorplan and scan targets
floorplan-check: $(ENGINE_BUILD)/3_place.odb
	CHECK_LEVELS=idwt_engine CHECK_DIR=$(FLOW_BUILD) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Check constraints and taps before routing
early-engine: $(ENGINE_BUILD)/3_place.odb
	$(SIGNOFF) run signoff/idwt_engine.toml --early $(ENGINE_BUILD)/3_place.odb -j $(SIGNOFF_CORES) --out build/signoff/early_engine

early-top: $(TOP_BUILD)/1_synth.v $(ENGINE_VIEWS)/idwt_engine_SS.lib
	$(SIGNOFF) run signoff/ijiraq_idwt.toml --early $(TOP_BUILD)/1_synth.v -D flow=$(FLOW_BUILD) -D engine_views=$(ENGINE_VIEWS) -j $(SIGNOFF_CORES) --out build/signoff/early_top

# CI: the function checks beside the engine's flow through placement
# The engine is placed quickly in a build folder of its own, so that CI's
# placement never stands in for the flow's.
CI_FLOW_BUILD := $(CURDIR)/build/ci_flow

ci:
	$(MAKE) -j 2 function ci-flow SIGNOFF_CORES=8 FLOW_BUILD=$(CI_FLOW_BUILD) PLACE_QUICK=1

ci-flow: floorplan-check early-engine early-top

# Reset X check at both levels
xcheck:
	bash scripts/reset_xcheck.sh

# Reset X check on the finished netlists, from power-up 0 and 1
xcheck-netlist: $(ENGINE_BUILD)/final.gds $(TOP_FINAL)
	bash scripts/reset_xcheck.sh --level engine --netlist $(ENGINE_BUILD)/final.v --out build/xcheck/netlist_engine
	bash scripts/reset_xcheck.sh --level top --netlist $(TOP_BUILD)/final.v --engine-netlist $(ENGINE_BUILD)/final.v \
	  --out build/xcheck/netlist_top

# Sign-off
# Both levels are built to GDS, the engine's views included, and each is
# signed off, the engine first because the top reads its run's power. The
# project's own checks run even when a level fails, and the target fails
# if any step did.
# The top's placement needs only the engine's placement abstract, so it
# runs beside the engine's back end, and the engine's sign-off runs beside
# the top's tree and global route. The top's detailed router waits for the
# engine's sign-off, since the two together would not fit in 47 GB.
TOP_FINAL := $(TOP_BUILD)/final.gds
SIGNOFF_OUT := build/signoff

signoff:
	$(MAKE) engine-abstract
	@mkdir -p $(SIGNOFF_OUT); \
	echo "signoff: top placement beside the engine's back end, log in $(SIGNOFF_OUT)/top_place.log"; \
	$(MAKE) $(TOP_BUILD)/3_place.odb > $(SIGNOFF_OUT)/top_place.log 2>&1 & top=$$!; \
	$(MAKE) engine-views; engine=$$?; \
	wait $$top; place=$$?; \
	tail -3 $(SIGNOFF_OUT)/top_place.log; \
	if [ $$engine -ne 0 ] || [ $$place -ne 0 ]; then echo "signoff: failed: the build before the top's tree"; exit 1; fi
	@failed=""; \
	echo "signoff: engine sign-off beside the top's tree and global route, log in $(SIGNOFF_OUT)/idwt_engine.log"; \
	$(MAKE) signoff-engine > $(SIGNOFF_OUT)/idwt_engine.log 2>&1 & engine=$$!; \
	$(MAKE) $(TOP_BUILD)/5_1_grt.odb; grt=$$?; \
	wait $$engine || failed="$$failed signoff-engine"; \
	tail -3 $(SIGNOFF_OUT)/idwt_engine.log; \
	if [ $$grt -eq 0 ] && $(MAKE) $(TOP_FINAL); then \
	  $(MAKE) signoff-top || failed="$$failed signoff-top"; \
	  $(MAKE) signoff-eco || failed="$$failed signoff-eco"; \
	else \
	  failed="$$failed top-build"; \
	fi; \
	$(MAKE) -k project-checks || failed="$$failed project-checks"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: both levels and the project's checks passed"

signoff-engine: $(ENGINE_BUILD)/final.gds
	$(SIGNOFF) run signoff/idwt_engine.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/idwt_engine

signoff-top: $(TOP_FINAL)
	$(SIGNOFF) run signoff/ijiraq_idwt.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/ijiraq_idwt

# The project's own checks on the finished levels
project-checks: flat-timing design-check scan-check scan-inputs xcheck xcheck-netlist window-rate

# Floorplan, scan and design targets on the final databases
design-check: $(ENGINE_BUILD)/final.gds $(TOP_FINAL)
	CHECK_STAGE=final CHECK_DIR=$(FLOW_BUILD) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Flat timing of the top with each engine copy's netlist and parasitics,
# against the levels' sign-off figures
flat-timing: $(ENGINE_BUILD)/final.gds $(TOP_FINAL)
	FLAT_ENGINE_DIR=$(ENGINE_BUILD) FLAT_TOP_DIR=$(TOP_BUILD) FLAT_SIGNOFF=$(SIGNOFF_OUT) \
	  FLAT_OUT=build/flat_timing sta -no_init -no_splash -exit scripts/flat_timing.tcl

# Routing usage map of the finished engine
# runs/idwt_engine_congestion.png is a copy of its picture.
engine-congestion: $(ENGINE_BUILD)/final.gds
	mkdir -p build/congestion
	python3 scripts/congestion_map.py --def $(ENGINE_BUILD)/final.def \
	  --png build/congestion/idwt_engine.png --summary build/congestion/idwt_engine.txt

# Routing markers of the routed top
# runs/ijiraq_idwt_markers.png is a copy of its picture.
top-markers: $(TOP_FINAL)
	mkdir -p build/congestion
	python3 scripts/marker_map.py --def $(TOP_BUILD)/final.def --report $(TOP_BUILD)/reports/5_route_drc.rpt \
	  --lefs $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef,$(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x28.lef,$(ENGINE_FINAL_VIEWS)/idwt_engine.lef \
	  --png build/congestion/ijiraq_idwt_markers.png --summary build/congestion/ijiraq_idwt_markers.txt

# Synthesized cells and flops per unit, the table in the specification
unit-sizes: $(ENGINE_BUILD)/1_synth.v $(TOP_BUILD)/1_synth.v
	python3 scripts/unit_sizes.py --engine $(ENGINE_BUILD)/1_synth_stat.txt --top $(TOP_BUILD)/1_synth_stat.txt \
	  --output doc/unit_sizes.rst

# Scan shift through every chain of the final netlists
scan-check: $(ENGINE_BUILD)/final.gds $(TOP_FINAL)
	python3 scripts/scan_shift_check.py --top idwt_engine --netlist $(ENGINE_BUILD)/final.v \
	  --chains $(ENGINE_BUILD)/scan_chains.txt --out build/scan_check/idwt_engine
	python3 scripts/scan_shift_check.py --top ijiraq_idwt --netlist $(TOP_BUILD)/final.v \
	  --chains $(TOP_BUILD)/scan_chains.txt --engine-chains $(ENGINE_BUILD)/scan_chains.txt \
	  --out build/scan_check/ijiraq_idwt

# Scan inputs reach only scan multiplexer inputs selected by scan_en, the
# proof behind the top's false setup path from scan_in in func mode
scan-inputs: $(ENGINE_BUILD)/final.gds $(TOP_FINAL)
	python3 scripts/scan_input_check.py --netlist $(ENGINE_BUILD)/final.v --top idwt_engine
	python3 scripts/scan_input_check.py --netlist $(TOP_BUILD)/final.v --top ijiraq_idwt \
	  --block idwt_engine=$(ENGINE_BUILD)/final.v

# Feed points of the top's bump array, for power.sources in signoff/ijiraq_idwt.toml
bump-sources: $(TOP_BUILD)/2_floorplan.odb
	mkdir -p build/power
	BUMP_ODB=$(TOP_BUILD)/2_floorplan.odb BUMP_OUT=build/power/bump_sources.toml \
	  openroad -no_init -no_splash -exit scripts/bump_sources.tcl

# ECO revision: the write-age rule
# The base RTL stays as it is, so that make still rebuilds the base. The
# ECO's RTL is a copy of rtl/ with eco/write_age.patch applied.
ECO_BUILD := build/eco
ECO_RTL := $(ECO_BUILD)/rtl
ECO_SIGNOFF := signoff/ijiraq_idwt_eco.toml

eco-rtl: $(ECO_RTL)/top/idwt_staging_arbiter.v

$(ECO_RTL)/top/idwt_staging_arbiter.v: eco/write_age.patch $(wildcard rtl/*/*.v)
	rm -rf $(ECO_RTL)
	mkdir -p $(ECO_BUILD)
	cp -r rtl $(ECO_RTL)
	patch -d $(ECO_BUILD) -p1 --forward --no-backup-if-mismatch < eco/write_age.patch

# Directed write-age bench on the arbiter
# ECO_ARBITER_RTL=rtl runs it on the base RTL, where it must fail.
ECO_ARBITER_RTL ?= $(ECO_RTL)
ECO_ARBITER_BUILD = $(ECO_BUILD)/arbiter_$(if $(filter rtl,$(ECO_ARBITER_RTL)),base,eco)

eco-arbiter: eco-rtl
	mkdir -p $(ECO_ARBITER_BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module write_age_tb \
	  -Mdir $(ECO_ARBITER_BUILD) eco/write_age_tb.sv $(ECO_ARBITER_RTL)/top/idwt_staging_arbiter.v \
	  $(ECO_ARBITER_RTL)/top/idwt_reset_stage.v > $(ECO_ARBITER_BUILD)/build.log 2>&1 || \
	  (tail -20 $(ECO_ARBITER_BUILD)/build.log; false)
	$(ECO_ARBITER_BUILD)/Vwrite_age_tb | tee $(ECO_ARBITER_BUILD)/run.log
	grep -qx "BENCH PASS" $(ECO_ARBITER_BUILD)/run.log

# Whole testbench on the ECO's RTL, and with coverage and mutants
eco-bench: eco-rtl
	$(SIGNOFF) run $(ECO_SIGNOFF) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/eco_bench

eco-function: eco-rtl
	$(SIGNOFF) run $(ECO_SIGNOFF) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out build/signoff/eco_function

# ECO synthesis of the top
# The patched copy is synthesized with the base's settings. The engine stub
# is the base's, because the patch leaves the engine alone.
ECO_FLOW_BUILD ?= $(abspath $(ECO_BUILD))/flow
ECO_TOP_BUILD := $(ECO_FLOW_BUILD)/ijiraq_idwt
ECO_TOP_RTL := $(patsubst $(IDWT_ROOT)/rtl/%,$(abspath $(ECO_RTL))/%,$(TOP_RTL))

eco-synth: $(ECO_TOP_BUILD)/1_synth.v

$(ECO_TOP_BUILD)/1_synth.v: $(ECO_RTL)/top/idwt_staging_arbiter.v $(TOP_BUILD)/idwt_engine_stub.v \
  $(IDWT_ROOT)/flow/orfs/ijiraq_idwt.mk $(SYNTH_SCRIPTS)
	mkdir -p $(ECO_TOP_BUILD)
	$(TIMED) $(ORFS) DESIGN_CONFIG=$(IDWT_ROOT)/flow/orfs/ijiraq_idwt.mk \
	  WORK_HOME=$(ECO_TOP_BUILD)/orfs IDWT_RTL="$(ECO_TOP_RTL) $(TOP_BUILD)/idwt_engine_stub.v" \
	  $(ECO_TOP_BUILD)/orfs/results/asap7/ijiraq_idwt/base/1_2_yosys.v
	cp $(ECO_TOP_BUILD)/orfs/results/asap7/ijiraq_idwt/base/1_2_yosys.v $@
	cp $(ECO_TOP_BUILD)/orfs/reports/asap7/ijiraq_idwt/base/synth_stat.txt $(ECO_TOP_BUILD)/1_synth_stat.txt

# ECO layout
# eco_write_age.tcl patches the base's final top, repairs the patch and
# routes the changed nets alone, and top_finish.tcl then finishes the
# result as it finishes the base, with the ECO's folder as its build folder.
# The engine is linked there from the base's, since the ECO leaves it as it
# is. The scan chains are the base's, because the new registers are spare
# flops that already sit in a chain.
ECO_STAGE_ENV = IDWT_ROOT=$(IDWT_ROOT) IDWT_LEVEL=ijiraq_idwt IDWT_MODE=flow FLOW_HOME=$(FLOW_HOME) $(TOP_STAGE_ENV)
ECO_FINAL := $(ECO_TOP_BUILD)/final.gds

eco-layout: $(ECO_FINAL)

# The base's finishing stage writes its database and parasitics before the GDS
$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef: $(TOP_FINAL)

$(ECO_TOP_BUILD)/5_3_eco.odb: $(ECO_TOP_BUILD)/1_synth.v $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef \
  $(addprefix $(TOP_SCRIPTS)/,eco_write_age.tcl eco_route.tcl eco_wires.tcl top_libraries.tcl libraries.tcl)
	mkdir -p $(ECO_TOP_BUILD)/logs
	cd $(ECO_TOP_BUILD) && $(ECO_STAGE_ENV) IDWT_BUILD=$(FLOW_BUILD) IDWT_ECO_BUILD=$(ECO_TOP_BUILD) $(TIMED) \
	  openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit $(TOP_SCRIPTS)/eco_write_age.tcl \
	  > logs/5_3_eco.log 2>&1 || (tail -30 logs/5_3_eco.log; false)
	tail -3 $(ECO_TOP_BUILD)/logs/5_3_eco.log

$(ECO_FINAL): $(ECO_TOP_BUILD)/5_3_eco.odb $(TOP_SCRIPTS)/top_finish.tcl $(ENGINE_BUILD)/final.gds
	ln -sfn $(ENGINE_BUILD) $(ECO_FLOW_BUILD)/idwt_engine
	cp $(TOP_BUILD)/scan_chains.txt $(ECO_TOP_BUILD)/scan_chains.txt
	cd $(ECO_TOP_BUILD) && $(ECO_STAGE_ENV) IDWT_BUILD=$(ECO_FLOW_BUILD) $(TIMED) \
	  openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit $(TOP_SCRIPTS)/top_finish.tcl \
	  > logs/6_final.log 2>&1 || (tail -30 logs/6_final.log; false)
	tail -3 $(ECO_TOP_BUILD)/logs/6_final.log

# Hold the engines and SRAMs of the ECO's layout where the base has them
ECO_MACRO_START ?= $(TOP_BUILD)/final.odb
ECO_MACRO_FINAL ?= $(ECO_TOP_BUILD)/final.odb

eco-macros:
	MACRO_START=$(ECO_MACRO_START) MACRO_FINAL=$(ECO_MACRO_FINAL) \
	  openroad -no_init -no_splash -exit scripts/check_macro_places.tcl

# ECO revision's layout, sign-off and macro check on the base's final database
signoff-eco: $(ECO_FINAL)
	$(SIGNOFF) run $(ECO_SIGNOFF) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/ijiraq_idwt_eco
	$(MAKE) eco-macros

# Hand-off views
# Each revision is packed into a folder of its own under build/handoff. The
# engine is frozen in the ECO, so both revisions take the base's engine.
# HANDOFF_AS_BUILT=1 packs the finished files as they stand, without
# rebuilding those that are older than their sources.
HANDOFF_OUT ?= $(CURDIR)/build/handoff
HANDOFF_AS_BUILT ?= 0
HANDOFF = python3 scripts/handoff.py --engine $(ENGINE_BUILD) --engine-signoff $(SIGNOFF_OUT)/idwt_engine \
  --flow-home $(FLOW_HOME) $(if $(filter 1,$(HANDOFF_AS_BUILT)),--as-built)

handoff:
ifneq ($(HANDOFF_AS_BUILT),1)
	$(MAKE) engine-views
	$(MAKE) top-views
endif
	$(HANDOFF) --revision base --top $(TOP_BUILD) --signoff $(SIGNOFF_OUT)/ijiraq_idwt --out $(HANDOFF_OUT)/base

# The ECO's top views are written again on every run, with the base's
# engine views.
handoff-eco:
ifneq ($(HANDOFF_AS_BUILT),1)
	$(MAKE) engine-views
	$(MAKE) $(ECO_FINAL)
	$(MAKE) top-view-sessions FLOW_BUILD=$(ECO_FLOW_BUILD) TOP_ENGINE_VIEWS=$(TOP_ENGINE_VIEWS)
endif
	$(HANDOFF) --revision eco --top $(ECO_TOP_BUILD) --signoff $(SIGNOFF_OUT)/ijiraq_idwt_eco \
	  --out $(HANDOFF_OUT)/eco

clean:
	rm -rf build/*
