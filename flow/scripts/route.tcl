# idwt_engine routing
#
# IDWT_ROUTE_STEP selects the session: global (from 4_cts.odb to
# 5_1_grt.odb), resize (from 5_1_grt.odb to 5_1_grt_resized.odb) or detail
# (from 5_1_grt_resized.odb to 5_route.odb).

source $::env(IDWT_ROOT)/flow/scripts/libraries.tcl

# Add the fast corner
foreach vt {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_211120.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
define_scene slow -liberty [lmap library [get_libs {*_SS_* fakeram*}] {get_name $library}]
define_scene fast -liberty [lmap library [get_libs {*_FF_* fakeram*}] {get_name $library}]

set step $::env(IDWT_ROUTE_STEP)
set stage_dir $build/idwt_engine
set reports $stage_dir/reports
file mkdir $reports
if {$step eq "global"} {
  read_db $stage_dir/4_cts.odb
} elseif {$step eq "resize"} {
  read_db $stage_dir/5_1_grt.odb
} else {
  read_db $stage_dir/5_1_grt_resized.odb
}
set block [ord::get_db_block]

# Constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(IDWT_ROOT)/flow/sdc/idwt_engine.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M5 -clock M4-M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Slack figures of one scene in ps
proc scene_slack {scene} {
  set handle [sta::find_scene $scene]
  return [list \
    [expr {[sta::worst_slack_scene $handle max] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $handle max] * 1e12}] \
    [expr {[sta::worst_slack_scene $handle min] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $handle min] * 1e12}]]
}
proc report_slack {label} {
  foreach scene {slow fast} {
    puts [format "route: %s at %s, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
      $label $scene {*}[scene_slack $scene]]
  }
}

# Route globally, then repair on the routed estimate
# Every global route runs without allowing congestion, so an overflow stops
# the stage with the database saved for inspection.
proc route_or_stop {args} {
  global stage_dir
  if {[catch {global_route {*}$args} message]} {
    write_db $stage_dir/5_1_grt_failed.odb
    error "route: global routing left overflow: $message"
  }
}

if {$step eq "global"} {
  # M2 carries 40% of the demand at placement and M4 and M5 under 10%, so
  # M2 and M3 are derated more than the stock 25% to move long wires up
  # and leave M2 room for pin access, which is what slows detailed routing.
  set_global_routing_layer_adjustment M2 0.45
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4-M5 0.15
  puts "route: global routing"
  route_or_stop -congestion_iterations 50 -verbose \
    -congestion_report_file $reports/5_1_grt_congestion.rpt
  estimate_parasitics -global_routing
  report_slack "after global routing"

  puts "route: repairing design rules"
  repair_design -slew_margin 10 -cap_margin 10
  global_route -start_incremental
  detailed_placement
  route_or_stop -end_incremental
  estimate_parasitics -global_routing

  set cells_before [llength [$block getInsts]]
  puts "route: repairing setup"
  repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 20
  set cells_setup [llength [$block getInsts]]

  # Hold repair on global-route parasitics reroutes and legalizes after
  # almost every buffer, which added 50 buffers in 25 minutes against 1,530
  # failing endpoints. The routed estimate is therefore written out and read
  # back over the placement estimate: the tree and every untouched net keep
  # their routed parasitics, and only the nets that repair changes are
  # estimated from placement. The router follows the changes incrementally.
  puts "route: repairing hold"
  estimate_parasitics -global_routing -spef_file $stage_dir/5_1_grt_estimate.spef
  set spef_files [glob $stage_dir/5_1_grt_estimate*.spef]
  puts "route: routed estimate in $spef_files"
  global_route -start_incremental
  estimate_parasitics -placement
  read_spef [lindex $spef_files 0]
  report_slack "with the routed estimate read back"
  unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

  # Run hold repair again while it still adds buffers, because a call ends
  # as soon as it backs one buffer out for setup, which left port paths
  # with a single delay cell where they needed two.
  for {set round 1} {$round <= 8} {incr round} {
    set count [llength [$block getInsts]]
    repair_timing -hold -hold_margin 6 -max_buffer_percent 20
    puts [format "route: hold round %d, %d cells added, hold WNS %.1f ps" $round \
      [expr {[llength [$block getInsts]] - $count}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
    if {[llength [$block getInsts]] == $count || [sta::worst_slack_cmd min] >= 6e-12} {
      break
    }
  }
  set_dont_use {HB*xp67_ASAP7_75t_*}
  set hold_buffers [expr {[llength [$block getInsts]] - $cells_setup}]
  puts "route: [expr {$cells_setup - $cells_before}] cells from setup repair, $hold_buffers hold buffers"
  detailed_placement
  route_or_stop -end_incremental -congestion_report_file $reports/5_1_grt_congestion_repaired.rpt
  estimate_parasitics -global_routing
  report_slack "after hold repair"

  # Repair setup once more on the routed estimate, because the hold buffers
  # and their legalization took the multiplier paths from -9.9 to -55.6 ps.
  # Buffer removal is skipped so that the hold buffers stay.
  puts "route: repairing setup after hold"
  repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 20 -skip_buffer_removal
  global_route -start_incremental
  detailed_placement
  route_or_stop -end_incremental
  estimate_parasitics -global_routing
  check_placement -verbose
  report_slack "after repair"

  # ASAP7's technology LEF has no antenna rules and the kit has no diode,
  # so the check is run for the record and nothing can be repaired.
  check_antennas -report_file $reports/5_1_grt_antennas.txt
  write_db $stage_dir/5_1_grt.odb

  report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1 > $reports/5_1_grt_setup.txt
  report_checks -path_delay max -scenes slow -group_path_count 20 -format end >> $reports/5_1_grt_setup.txt
  report_checks -path_delay min -scenes fast -fields {fanout cap slew} -digits 1 > $reports/5_1_grt_hold.txt
  report_checks -path_delay min -scenes fast -group_path_count 20 -format end >> $reports/5_1_grt_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt_drv.txt
  set summary [open $reports/5_1_grt_summary.txt w]
  puts $summary "idwt_engine after global routing and repair"
  foreach scene {slow fast} {
    puts $summary [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $scene {*}[scene_slack $scene]]
  }
  puts $summary "cells [llength [$block getInsts]], hold buffers $hold_buffers"
  close $summary

  exit
}

# Size the scan flops
# The worst setup paths start at SDFHx1 registers that drive 15 fF of
# routed load at a 197 ps slew, and the scan flops were kept out of repair
# so far. Every SDFH drive keeps the scan function, so they are freed here.
if {$step eq "resize"} {
  set_global_routing_layer_adjustment M2 0.45
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4-M5 0.15
  estimate_parasitics -global_routing
  report_slack "before resizing"
  global_route -start_incremental
  unset_dont_use {SDFHx2_ASAP7_75t_* SDFHx3_ASAP7_75t_* SDFHx4_ASAP7_75t_*}
  set count [llength [$block getInsts]]
  repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 20 -skip_buffer_removal
  puts "route: [expr {[llength [$block getInsts]] - $count}] cells added by setup repair"
  unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
  repair_timing -hold -hold_margin 6 -max_buffer_percent 5
  set_dont_use {HB*xp67_ASAP7_75t_*}
  detailed_placement

  # Route the changed nets
  # A database read back from disk gives the router no usage of the
  # unchanged nets, so the incremental route stops on congestion that is
  # not there. A full new route moved the clock wires and cost 180 ps, so
  # only the changed nets are routed here, with congestion allowed.
  global_route -end_incremental -allow_congestion -verbose
  estimate_parasitics -global_routing
  check_placement -verbose
  report_slack "after resizing"
  write_db $stage_dir/5_1_grt_resized.odb

  report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1 > $reports/5_1_grt_resized_setup.txt
  report_checks -path_delay max -scenes slow -group_path_count 20 -format end >> $reports/5_1_grt_resized_setup.txt
  report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $reports/5_1_grt_resized_hold.txt
  set summary [open $reports/5_1_grt_resized_summary.txt w]
  puts $summary "idwt_engine after scan flop sizing"
  foreach scene {slow fast} {
    puts $summary [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $scene {*}[scene_slack $scene]]
  }
  puts $summary "cells [llength [$block getInsts]]"
  close $summary

  # Hold the gate to detailed routing
  # Detailed routing of this block takes most of an hour, so it starts only
  # from a global route within 5% of the period at the slow corner and
  # within 10 ps of hold at the fast corner, which the routed ECO repairs.
  lassign [scene_slack slow] setup_wns
  lassign [scene_slack fast] - - hold_wns
  if {$setup_wns < -47.0 || $hold_wns < -10.0} {
    error [format "route: not ready for detailed routing (setup WNS %.1f ps, hold WNS %.1f ps)" $setup_wns $hold_wns]
  }
  exit
}

# Route in detail
if {![grt::have_routes]} {
  error "route: 5_1_grt_resized.odb holds no global routes"
}
set_propagated_clock [all_clocks]
puts "route: detailed routing"
detailed_route -output_drc $reports/5_route_drc.rpt -drc_report_iter_step 10 -verbose 1

# The technology LEF has no antenna rules, as above.
check_antennas -report_file $reports/5_route_antennas.txt
if {![design_is_routed]} {
  error "route: unrouted nets remain"
}
write_db $stage_dir/5_route.odb
