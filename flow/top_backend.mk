# Top back end after placement
#
# Included by the top Makefile after flow/flow.mk, whose variables and
# openroad_stage it uses. Each stage starts from the database that the
# previous one saved under $(TOP_BUILD). The engine enters as its routed
# views and GDS. TOP_ENGINE_VIEWS=$(ENGINE_VIEWS) runs the stages on the
# placement abstract instead, for a trial before the engine is routed.

TOP_SCRIPTS := $(IDWT_ROOT)/flow/scripts
TOP_SDC := $(IDWT_ROOT)/flow/sdc/ijiraq_idwt.sdc
TOP_ENGINE_VIEWS ?= $(ENGINE_BUILD)/views
TOP_ENGINE_LIBS := $(addprefix $(TOP_ENGINE_VIEWS)/idwt_engine_,SS.lib FF.lib)
# The placement abstract is timed with ideal clocks, so its clock tree path
# is no insertion delay and the tree builder must ignore it.
TOP_ENGINE_CLOCK := $(if $(filter $(ENGINE_VIEWS),$(TOP_ENGINE_VIEWS)),ideal,built)
TOP_STAGE_ENV := IDWT_ENGINE_VIEWS=$(TOP_ENGINE_VIEWS) IDWT_ENGINE_CLOCK=$(TOP_ENGINE_CLOCK)

.PHONY: top-cts top-grt top-route top-eco top-final

# Top clock tree and repair against it
top-cts: $(TOP_BUILD)/4_cts.odb

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/3_place.odb $(TOP_SCRIPTS)/top_cts.tcl $(TOP_SCRIPTS)/hold_branch.tcl $(TOP_SCRIPTS)/hold_trim.tcl $(TOP_SCRIPTS)/top_clock_figures.tcl $(TOP_SCRIPTS)/top_libraries.tcl $(TOP_SDC) $(TOP_ENGINE_LIBS)
	$(call openroad_stage,ijiraq_idwt,top_cts.tcl,4_cts,$(TOP_STAGE_ENV))

# Top global route and repair on its parasitics
top-grt: $(TOP_BUILD)/5_1_grt.odb

$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/4_cts.odb $(TOP_SCRIPTS)/top_route.tcl $(TOP_SCRIPTS)/top_clock_balance.tcl $(TOP_SCRIPTS)/hold_trim.tcl $(TOP_SCRIPTS)/hold_branch.tcl $(TOP_SCRIPTS)/top_clock_figures.tcl $(TOP_SCRIPTS)/top_libraries.tcl $(TOP_SDC)
	$(call openroad_stage,ijiraq_idwt,top_route.tcl,5_1_grt,$(TOP_STAGE_ENV) IDWT_ROUTE_STEP=global)

# Top detailed route
# The router alone runs on 8 threads, fixed here so that runs repeat. Its
# first pass over the top took 30 GB at 8 threads.
TOP_ROUTE_THREADS = 8

top-route: $(TOP_BUILD)/5_route.odb

$(TOP_BUILD)/5_route.odb: private override FLOW_THREADS = $(TOP_ROUTE_THREADS)
$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/5_1_grt.odb
	$(call openroad_stage,ijiraq_idwt,top_route.tcl,5_2_route,$(TOP_STAGE_ENV) IDWT_ROUTE_STEP=detail)

# Top extraction of the routed block for the ECO
$(TOP_BUILD)/5_route.spef: $(TOP_BUILD)/5_route.odb $(TOP_SCRIPTS)/extract.tcl
	$(call openroad_stage,ijiraq_idwt,extract.tcl,5_2_extract,$(TOP_STAGE_ENV))

# Top timing ECO on the extracted routed top
# Each routing pass of the round stops after 12 router iterations. In the
# round's first try on T13r, the first pass's markers fell from 5,527 to 26
# in five iterations and then stayed between 13 and 21 shorts on M2 and M3
# for 34 more, at one to two minutes each. The router cannot move held
# wiring, so such markers are left to eco.tcl's second try of the pass,
# which routes the held nets at the markers with it.
TOP_ECO_DRT_END_ITER = 12

top-eco: $(TOP_BUILD)/5_3_eco.odb

$(TOP_BUILD)/5_3_eco.odb: private override FLOW_THREADS = $(TOP_ROUTE_THREADS)
$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/5_route.spef $(TOP_SCRIPTS)/eco.tcl $(TOP_SCRIPTS)/hold_trim.tcl $(TOP_SCRIPTS)/eco_route.tcl $(TOP_SCRIPTS)/eco_wires.tcl
	$(call openroad_stage,ijiraq_idwt,eco.tcl,5_3_eco,$(TOP_STAGE_ENV) IDWT_DRT_END_ITER=$(TOP_ECO_DRT_END_ITER))

# Top fill, checks, GDS with the engine merged, DEF, netlist and parasitics
top-final: $(TOP_BUILD)/final.gds

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/5_3_eco.odb $(TOP_SCRIPTS)/top_finish.tcl $(ENGINE_BUILD)/final.gds
	$(call openroad_stage,ijiraq_idwt,top_finish.tcl,6_final,$(TOP_STAGE_ENV))
	klayout -zz -rd def=$(TOP_BUILD)/final.def \
	  -rd lefs=$(subst $(FLOW_SPACE),$(FLOW_COMMA),$(strip $(PLATFORM_LEFS) \
	    $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram7_256x256.lef fakeram7_64x28.lef) $(TOP_ENGINE_VIEWS)/idwt_engine.lef)) \
	  -rd image=$(TOP_BUILD)/final.png -rd straps=0 -r $(IDWT_ROOT)/flow/scripts/layout_image.py

# Top LEF and Liberty for chip integration
# Each corner is written in a session of its own, as the engine's are, and
# the slow one goes last and also writes the LEF.
TOP_VIEWS := $(TOP_BUILD)/views

define top_view_sessions
$(call openroad_stage,ijiraq_idwt,top_views.tcl,7_views_FF,$(TOP_STAGE_ENV) IDWT_CORNER=FF)
$(call openroad_stage,ijiraq_idwt,top_views.tcl,7_views_TT,$(TOP_STAGE_ENV) IDWT_CORNER=TT)
$(call openroad_stage,ijiraq_idwt,top_views.tcl,7_views_SS,$(TOP_STAGE_ENV) IDWT_CORNER=SS)
endef

.PHONY: top-views top-view-sessions

top-views: $(TOP_VIEWS)/ijiraq_idwt_SS.lib

$(TOP_VIEWS)/ijiraq_idwt_SS.lib: $(TOP_BUILD)/final.gds $(TOP_SCRIPTS)/top_views.tcl $(TOP_SDC) \
  $(addprefix $(TOP_ENGINE_VIEWS)/idwt_engine_,SS.lib TT.lib FF.lib)
	$(top_view_sessions)

# The ECO's top is finished outside these rules, so its views are written
# from its final database as it stands.
top-view-sessions:
	$(top_view_sessions)
