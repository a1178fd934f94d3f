# Implementation flow after placement
#
# Included by the top Makefile after flow/flow.mk, whose variables and
# openroad_stage it uses. Each stage starts from the database that the
# previous one saved under $(ENGINE_BUILD).

BACKEND_SCRIPTS := $(IDWT_ROOT)/flow/scripts
ENGINE_SDC := $(IDWT_ROOT)/flow/sdc/idwt_engine.sdc
ENGINE_FINAL_VIEWS := $(ENGINE_BUILD)/views

.PHONY: engine-cts engine-grt engine-route engine-eco engine-final engine-views engine-trial-views

# Engine clock tree and repair against it
engine-cts: $(ENGINE_BUILD)/4_cts.odb

$(ENGINE_BUILD)/4_cts.odb: $(ENGINE_BUILD)/3_place.odb $(BACKEND_SCRIPTS)/cts.tcl $(ENGINE_SDC) $(BACKEND_SCRIPTS)/libraries.tcl
	$(call openroad_stage,idwt_engine,cts.tcl,4_cts)

# Engine global route and repair on its parasitics
engine-grt: $(ENGINE_BUILD)/5_1_grt.odb

$(ENGINE_BUILD)/5_1_grt.odb: $(ENGINE_BUILD)/4_cts.odb $(BACKEND_SCRIPTS)/route.tcl $(ENGINE_SDC)
	$(call openroad_stage,idwt_engine,route.tcl,5_1_grt,IDWT_ROUTE_STEP=global)

# Engine scan flop sizing on the routed estimate
$(ENGINE_BUILD)/5_1_grt_resized.odb: $(ENGINE_BUILD)/5_1_grt.odb $(BACKEND_SCRIPTS)/route.tcl
	$(call openroad_stage,idwt_engine,route.tcl,5_1_grt_resized,IDWT_ROUTE_STEP=resize)

# Engine detailed route
# The router alone runs on 8 threads, fixed here so that runs repeat.
ROUTE_THREADS = 8

engine-route: $(ENGINE_BUILD)/5_route.odb

$(ENGINE_BUILD)/5_route.odb: private override FLOW_THREADS = $(ROUTE_THREADS)
$(ENGINE_BUILD)/5_route.odb: $(ENGINE_BUILD)/5_1_grt_resized.odb
	$(call openroad_stage,idwt_engine,route.tcl,5_2_route,IDWT_ROUTE_STEP=detail)

# Engine extraction of the routed block for the ECO
$(ENGINE_BUILD)/5_route.spef: $(ENGINE_BUILD)/5_route.odb $(BACKEND_SCRIPTS)/extract.tcl
	$(call openroad_stage,idwt_engine,extract.tcl,5_2_extract)

# Engine timing ECO on the extracted routed block
engine-eco: $(ENGINE_BUILD)/5_3_eco.odb

$(ENGINE_BUILD)/5_3_eco.odb: private override FLOW_THREADS = $(ROUTE_THREADS)
$(ENGINE_BUILD)/5_3_eco.odb: $(ENGINE_BUILD)/5_route.spef $(BACKEND_SCRIPTS)/eco.tcl $(BACKEND_SCRIPTS)/eco_route.tcl $(BACKEND_SCRIPTS)/eco_wires.tcl
	$(call openroad_stage,idwt_engine,eco.tcl,5_3_eco)

# Engine second ECO round on the first round's extraction
# The later rounds route the block globally before repair and repair setup
# without rebuffering (IDWT_ECO_REPAIR_GROUTE, see eco.tcl). It mends what the first round leaves behind: slew on nets that its hold
# buffers lengthened, a port that shares its net with logic, and the nets
# that flow/eco/idwt_engine_reroute.txt lists from sign-off's rule deck.
ENGINE_REROUTE := $(IDWT_ROOT)/flow/eco/idwt_engine_reroute.txt

$(ENGINE_BUILD)/5_4_eco.odb: private override FLOW_THREADS = $(ROUTE_THREADS)
$(ENGINE_BUILD)/5_4_eco.odb: $(ENGINE_BUILD)/5_3_eco.odb $(ENGINE_REROUTE) $(BACKEND_SCRIPTS)/eco.tcl $(BACKEND_SCRIPTS)/eco_route.tcl $(BACKEND_SCRIPTS)/eco_wires.tcl
	$(call openroad_stage,idwt_engine,eco.tcl,5_4_eco,IDWT_ECO_FROM=5_3_eco IDWT_ECO_TO=5_4_eco IDWT_ECO_REROUTE=$(ENGINE_REROUTE) IDWT_ECO_REPAIR_GROUTE=1)

# Engine third ECO round on the second round's extraction
# The second round's own routing left one scan path 0.14 ps short of hold
# at FF in sign-off (run S-E8h), and this round repairs it.
$(ENGINE_BUILD)/5_5_eco.odb: private override FLOW_THREADS = $(ROUTE_THREADS)
$(ENGINE_BUILD)/5_5_eco.odb: $(ENGINE_BUILD)/5_4_eco.odb $(BACKEND_SCRIPTS)/eco.tcl $(BACKEND_SCRIPTS)/eco_route.tcl $(BACKEND_SCRIPTS)/eco_wires.tcl
	$(call openroad_stage,idwt_engine,eco.tcl,5_5_eco,IDWT_ECO_FROM=5_4_eco IDWT_ECO_TO=5_5_eco IDWT_ECO_REPAIR_GROUTE=1)

# Engine fill, checks, GDS, DEF, netlist and parasitics
engine-final: $(ENGINE_BUILD)/final.gds

$(ENGINE_BUILD)/final.gds: $(ENGINE_BUILD)/5_5_eco.odb $(BACKEND_SCRIPTS)/finish.tcl
	$(call openroad_stage,idwt_engine,finish.tcl,6_final,IDWT_FINISH_FROM=5_5_eco)
	klayout -zz -rd def=$(ENGINE_BUILD)/final.def \
	  -rd lefs=$(subst $(FLOW_SPACE),$(FLOW_COMMA),$(strip $(PLATFORM_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef)) \
	  -rd image=$(ENGINE_BUILD)/final.png -r $(IDWT_ROOT)/flow/scripts/layout_image.py

# Engine LEF and Liberty from the routed block, one corner per session
engine-views: $(ENGINE_FINAL_VIEWS)/idwt_engine_SS.lib

$(ENGINE_FINAL_VIEWS)/idwt_engine_SS.lib: $(ENGINE_BUILD)/final.gds $(BACKEND_SCRIPTS)/views.tcl $(BACKEND_SCRIPTS)/view_budget.tcl $(ENGINE_SDC)
	$(call openroad_stage,idwt_engine,views.tcl,7_views_FF,IDWT_CORNER=FF)
	$(call openroad_stage,idwt_engine,views.tcl,7_views_TT,IDWT_CORNER=TT)
	$(call openroad_stage,idwt_engine,views.tcl,7_views_SS,IDWT_CORNER=SS)

# Engine trial views from its global route, for top trials only
# (flow/scripts/trial_views.tcl); the top's build chain never reads them.
ENGINE_TRIAL_STAGE ?= 5_1_grt

engine-trial-views: $(ENGINE_BUILD)/$(ENGINE_TRIAL_STAGE).odb $(BACKEND_SCRIPTS)/trial_views.tcl
	$(call openroad_stage,idwt_engine,trial_views.tcl,7_trial_views_FF,IDWT_CORNER=FF IDWT_VIEW_STAGE=$(ENGINE_TRIAL_STAGE))
	$(call openroad_stage,idwt_engine,trial_views.tcl,7_trial_views_SS,IDWT_CORNER=SS IDWT_VIEW_STAGE=$(ENGINE_TRIAL_STAGE))
