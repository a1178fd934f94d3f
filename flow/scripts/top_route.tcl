# ijiraq_idwt routing
#
# IDWT_ROUTE_STEP selects the session: global (from 4_cts.odb to
# 5_1_grt.odb) or detail (from 5_1_grt.odb to 5_route.odb).

source $::env(IDWT_ROOT)/flow/scripts/top_libraries.tcl
source $::env(IDWT_ROOT)/flow/scripts/top_clock_figures.tcl

set step $::env(IDWT_ROUTE_STEP)
set stage_dir $build/ijiraq_idwt
set reports $stage_dir/reports
file mkdir $reports
if {$step eq "global"} {
  read_db $stage_dir/4_cts.odb
} else {
  read_db $stage_dir/5_1_grt.odb
}
set block [ord::get_db_block]

# Constraints against the built tree
# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks when it is read, so the wires are estimated first.
# Read before any estimate, the SDC picked a register that arrives at
# 810.8 ps with wires, late at SS, against a mean of 621.6 ps (trial T6g).
# The global step reads the SDC first without the pick, and again with it
# once the clock branches are balanced on the global route's parasitics.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement
if {$step ne "global"} {
  set ::clock_tree_built 1
}
read_sdc $::env(IDWT_ROOT)/flow/sdc/ijiraq_idwt.sdc
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Route globally, stopping on overflow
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
  # The engines block M1 to M5 over a third of the die, so the long
  # north-south wires there have only M7, while M2 carries the pin access
  # in the channels. M2 and M3 are derated more than the layers above.
  set_global_routing_layer_adjustment M2 0.40
  set_global_routing_layer_adjustment M3 0.30
  set_global_routing_layer_adjustment M4-M7 0.15
  puts "route: [clock format [clock seconds] -format %H:%M:%S -gmt 1] global routing"
  route_or_stop -congestion_iterations 50 -verbose \
    -congestion_report_file $reports/5_1_grt_congestion.rpt
  estimate_parasitics -global_routing
  report_column_figures "global route"

  # Balance the clock branches on the routed estimate
  # IDWT_ROUTE_BALANCE=0 leaves the tree as the tree stage built it.
  if {![info exists ::env(IDWT_ROUTE_BALANCE)] || $::env(IDWT_ROUTE_BALANCE)} {
    source $::env(IDWT_ROOT)/flow/scripts/top_clock_balance.tcl
    set insertion [dict create slow 0.0 fast 0.0]
    if {$::env(IDWT_ENGINE_CLOCK) ne "ideal"} {
      dict set insertion slow [view_insertion $engine_views/idwt_engine_SS.lib]
      dict set insertion fast [view_insertion $engine_views/idwt_engine_FF.lib]
    }
    balance_clock_branches $insertion
    report_column_figures "balanced"
  }

  # The port budgets' reference register is picked on the routed estimate
  set ::clock_tree_built 1
  read_sdc $::env(IDWT_ROOT)/flow/sdc/ijiraq_idwt.sdc
  report_slack route "after global routing"

  # Slew, load and fanout were repaired at placement and after the tree.
  # repair_design on the routed estimate had not finished its first
  # iteration over 100,418 nets after 11 minutes, so it is not run here.

  # Repair on the routed estimate read back from SPEF
  # Repair on global-route parasitics reroutes after each change and had not
  # finished its first setup pass over 719 endpoints after 5 minutes. The
  # routed estimate is written out and read back over the placement
  # estimate instead, so that only the nets that repair changes are
  # estimated from placement, and the router follows incrementally.
  # IDWT_ROUTE_REPAIR=0 skips the repair.
  set repair [expr {![info exists ::env(IDWT_ROUTE_REPAIR)] || $::env(IDWT_ROUTE_REPAIR)}]
  set hold_buffers 0
  if {$repair} {
    estimate_parasitics -global_routing -spef_file $stage_dir/5_1_grt_estimate.spef
    set spef_files [glob $stage_dir/5_1_grt_estimate*.spef]
    global_route -start_incremental
    estimate_parasitics -placement
    read_spef [lindex $spef_files 0]
    report_slack route "with the routed estimate read back"

    set cells_before [llength [$block getInsts]]
    puts "route: [clock format [clock seconds] -format %H:%M:%S -gmt 1] repairing setup"
    repair_timing -setup -setup_margin 0 -repair_tns 20 -max_passes 10 -skip_buffer_removal
    set cells_setup [llength [$block getInsts]]
    puts "route: [clock format [clock seconds] -format %H:%M:%S -gmt 1] repairing hold"
    unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
    for {set round 1} {$round <= 6} {incr round} {
      set count [llength [$block getInsts]]
      repair_timing -hold -hold_margin 5 -max_buffer_percent 20
      puts [format "route: hold round %d, %d cells added, hold WNS %.1f ps" $round \
        [expr {[llength [$block getInsts]] - $count}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
      if {[llength [$block getInsts]] == $count || [sta::worst_slack_cmd min] >= 5e-12} {
        break
      }
    }
    # Endpoints that hold repair left short get a delay cell on one branch
    # of their path, as in the tree stage; their new nets are estimated from
    # placement within this session (flow/scripts/hold_branch.tcl)
    source $::env(IDWT_ROOT)/flow/scripts/hold_branch.tcl
    lassign [repair_hold_branches 5.0] branch_cells branch_left
    puts "route: $branch_cells branch hold cells, $branch_left endpoints left under the margin"
    set_dont_use {HB*xp67_ASAP7_75t_*}
    set hold_buffers [expr {[llength [$block getInsts]] - $cells_setup}]
    puts "route: [expr {$cells_setup - $cells_before}] cells from setup repair, $hold_buffers hold buffers"
    detailed_placement
    route_or_stop -end_incremental -congestion_report_file $reports/5_1_grt_congestion_repaired.rpt
    estimate_parasitics -global_routing
    report_slack route "after repair"

    # Trim hold buffers on failing setup paths
    # This runs on the global route's own estimate: within the read-back
    # estimate above, swapping a cell left its nets' parasitics inconsistent
    # (setup read -1148.9 ps at SS right after the swaps in trial T11g, and
    # every cell went to the smallest size).
    # A swap leaves its nets' parasitics a little off the route's, so the
    # trim runs again on a renewed estimate, up to three rounds, until a
    # round changes nothing (on trial S3 a second round changed two cells
    # that the first had read as needing their size).
    source $::env(IDWT_ROOT)/flow/scripts/hold_trim.tcl
    for {set round 1} {$round <= 3} {incr round} {
      global_route -start_incremental
      set changed [trim_hold_buffers 5.0]
      detailed_placement
      route_or_stop -end_incremental -congestion_report_file $reports/5_1_grt_congestion_trimmed.rpt
      estimate_parasitics -global_routing
      report_slack route "with hold buffers trimmed, round $round"
      if {!$changed} {
        break
      }
    }
    check_placement -verbose
  }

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
  puts $summary "ijiraq_idwt after global routing, [expr {$repair ? "repaired" : "not repaired"}] (engine views from $engine_views)"
  foreach scene {slow fast} {
    puts $summary [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $scene {*}[scene_slack $scene]]
  }
  puts $summary "cells [llength [$block getInsts]], hold buffers $hold_buffers"
  close $summary
  exit
}

# Route in detail
if {![grt::have_routes]} {
  error "route: 5_1_grt.odb holds no global routes"
}
set_propagated_clock [all_clocks]
# IDWT_DRT_END_ITER stops the router, markers left, after the pass of that
# number (the first pass is 0), when the schedule allows no more than its
# first passes. Its first pass
# over the top took 58 minutes on 8 threads and 30 GB.
set drt_limit {}
if {[info exists ::env(IDWT_DRT_END_ITER)]} {
  set drt_limit [list -droute_end_iter $::env(IDWT_DRT_END_ITER)]
}
puts "route: [clock format [clock seconds] -format %H:%M:%S -gmt 1] detailed routing $drt_limit"
detailed_route -output_drc $reports/5_route_drc.rpt -drc_report_iter_step 1 -verbose 1 {*}$drt_limit

# The technology LEF has no antenna rules, as above.
check_antennas -report_file $reports/5_route_antennas.txt
if {![design_is_routed]} {
  error "route: unrouted nets remain"
}
write_db $stage_dir/5_route.odb

# Tcl's clock format failed after the router (bad field specifier "H"), so
# the last line carries no time.
puts "route: routed"
