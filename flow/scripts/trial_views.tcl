# idwt_engine trial views for the top, from an unrouted stage of the engine
#
# For trials of the top's tree and global route while the engine is still
# in its back end: the same timing models as views.tcl, one corner per
# session (IDWT_CORNER), written from the database that IDWT_VIEW_STAGE
# names (4_cts or 5_1_grt) with the estimated parasitics of that stage
# instead of the routed extraction. No LEF is written: the top's database
# already holds the placement abstract's, whose pins are the routed
# block's. The top's final tree and sign-off never read these views
# (make engine-trial-views; TOP_ENGINE_VIEWS names them for a trial).

source $::env(IDWT_ROOT)/flow/scripts/libraries.tcl

set stage_dir $build/idwt_engine
set source_stage $::env(IDWT_VIEW_STAGE)
set views $stage_dir/trial_views_$source_stage
file mkdir $views
read_db $stage_dir/$source_stage.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M5 -clock M4-M5
if {$source_stage eq "4_cts"} {
  estimate_parasitics -placement
} elseif {$source_stage eq "5_1_grt"} {
  if {![grt::have_routes]} {
    error "trial_views: $source_stage.odb holds no global routes"
  }
  estimate_parasitics -global_routing
} else {
  error "trial_views: no estimate for stage $source_stage"
}

set ::env(IDWT_ABSTRACT) 1
set ::clock_tree_built 1
read_sdc $::env(IDWT_ROOT)/flow/sdc/idwt_engine.sdc
report_clock_latency > $views/idwt_engine_$corner.latency.txt

puts "trial_views: writing the $corner timing model from $source_stage"
set view $views/idwt_engine_$corner.lib
write_timing_model -library_name idwt_engine_$corner -cell_name idwt_engine $view

source $::env(IDWT_ROOT)/flow/scripts/view_budget.tcl
add_slew_budget $view
