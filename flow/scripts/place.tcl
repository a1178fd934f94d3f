# Placement of one level

source $::env(IDWT_ROOT)/flow/scripts/libraries.tcl

read_db $build/$level/2_floorplan.odb
read_sdc $::env(IDWT_ROOT)/flow/sdc/$level.sdc
set block [ord::get_db_block]
set reports $build/$level/reports
file mkdir $reports

# Progress lines carry the time, so the log shows what each step took
proc progress {text} {
  puts "place: [clock format [clock seconds] -format %H:%M:%S -gmt 1] $text"
}

# Wire models
# The platform's clock wire is 51 ohm/um, while the tree will run on M5
# (19 ohm/um), so clock nets are estimated on M5.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {$level eq "idwt_engine"} {
  set top_layer M5
  set density 0.60
  set repair_effort {-repair_tns 100 -max_passes 20}
} else {
  set top_layer M7
  # At 0.55 the last iterations of global placement, which push the
  # crossing channel's overflow out, grew the wirelength by 14% on the
  # abutting bank rows (T12) and by 36% once the rows had gaps (G1: 2.53 m
  # of legalized HPWL against 2.09 m). At 0.45 they held it (G2: 1.82 m, and
  # 2.25 m at global route against T13g's 2.50 m, with no overflow).
  set density 0.45
  # The reset synchronizer drives about 13,000 registers across the die, so
  # a fanout limit lets repair_design build its tree. Thousands of reset
  # paths share that tree, so setup repair stops after the worst fifth of
  # the endpoints, which keeps the run under an hour. A limit of 24 left
  # four levels of placement buffers with 18 to 24 loads each on the
  # stream resets' path to the job counters, 200 ps short in sign-off, so
  # the limit is 16 as in the engine.
  set_max_fanout 16 [current_design]
  set repair_effort {-repair_tns 20 -max_passes 10}
  # Long top-level signals run on M6 and M7 (12 ohm/um), the only layers
  # over the engine column, where no repeater can stand. With the platform's
  # 32 ohm/um average, repair put repeaters over the engines, which
  # legalization then moved as far as 160 um to the column's edges.
  set_wire_rc -signal -layers {M6 M7}
}
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# Cells that repair must not use
# DFFHQx4 has no scan twin, the x1p and xp cells crowd pin access, and scan
# flops and clock gates come only from scan insertion and the RTL's wrapper.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Swap the registers for scan flops
# The swap comes before global placement, so that the placer sees the scan
# flops' area.
source $::env(IDWT_ROOT)/flow/scan/replace_flops.tcl

# Choose the quick placement for CI
# CI places the engine only to hold its constraints, floorplan and chains to
# their targets, so it skips timing-driven placement, setup repair and the
# congestion estimate, which take most of the stage's time.
set quick [expr {[info exists ::env(IDWT_PLACE_QUICK)] && $::env(IDWT_PLACE_QUICK) eq "1"}]

# Place globally
if {$quick} {
  progress "global placement, quick, at density $density"
  global_placement -density $density
} else {
  progress "global placement, timing driven, at density $density"
  global_placement -timing_driven -density $density
}

# Add the spare cells at the bank grant
# The spare flops must join a chain, so they are created before stitching.
if {$level eq "ijiraq_idwt"} {
  source $::env(IDWT_ROOT)/flow/scripts/spares.tcl
}

# Stitch the chains by location
# Stitching follows global placement and comes before any buffering, so that
# repair sees the chain nets.
set ::scan_chain_file $build/$level/scan_chains.txt
source $::env(IDWT_ROOT)/flow/scan/stitch_chains.tcl

# Buffer the engines' scan outputs at their pins
# Chains of the northern engines leave the die at the south edge, over the
# engines below. The engine's last scan flop drives its scan_out pin, so
# the whole wire would load it (838 ps into 59 fF). A buffer just outside
# the pin takes the wire.
if {$level eq "ijiraq_idwt"} {
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "idwt_engine"} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match scan_out* [[$iterm getMTerm] getName]]} {
        continue
      }
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
      if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
        set y [expr {[$box yMin] / double($dbu) - 1.0}]
      } else {
        set y [expr {[$box yMax] / double($dbu) + 1.0}]
      }
      insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L -location [list $x $y] \
        -buffer_name scan_out_buffer$count -net_name scan_out_wire$count
      incr count
    }
  }
}

# Buffer the engines' scan and test inputs at the channel mouths
# Each engine's scan inputs, scan_en and test_mode enter at the middle of its
# north edge, which for every engine but the northernmost lies in a channel
# that no cell can stand in. A strong buffer at the channel's east end, on
# the egress strip's rows, drives the pin along the channel, and repair
# buffers the wire from the port down the egress strip. The northernmost
# engine's pins get their buffer just above the pin.
if {$level eq "ijiraq_idwt"} {
  set dbu [$block getDbUnitsPerMicron]
  set engine_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "idwt_engine"} {
      lappend engine_boxes [$inst getBBox]
    }
  }
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "idwt_engine"} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin_name [[$iterm getMTerm] getName]
      if {$net eq "NULL" || ![string match scan_in* $pin_name] && $pin_name ni {scan_en test_mode}} {
        continue
      }
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
      set y [expr {[$box yMax] / double($dbu) + 1.0}]
      foreach other $engine_boxes {
        if {[$other yMin] > [$box yMax] && ([$other yMin] - [$box yMax]) < 10 * $dbu} {
          set x [expr {[$box xMax] / double($dbu) + 3.0}]
          set y [expr {([$box yMax] + [$other yMin]) / 2.0 / $dbu}]
        }
      }
      insert_buffer -net [$net getName] -load_pins [list [$inst getName]/$pin_name] \
        -buffer_cell BUFx12f_ASAP7_75t_R -location [list $x $y] \
        -buffer_name scan_in_buffer$count -net_name scan_in_wire$count
      incr count
    }
  }
  progress "$count engine scan and test inputs buffered"
}

# Buffer the engine's data inputs at their pins
# The first cell behind each input is a strong buffer beside its pin, so
# the boundary's slew budget holds for the pin's wire inside, and hold
# buffers and fanout trees come after it. The buffers and the pins' nets are
# kept from repair, since hold repair otherwise stops when it tries to
# buffer a pin's net ahead of a kept buffer (RSZ-3009). A fanout limit
# makes repair build trees for the wide control nets, which placement
# buffers drove 29 to 63 loads each in the first routed engine's failing
# paths.
if {$level eq "idwt_engine"} {
  set_max_fanout 16 [current_design]
  buffer_ports -inputs -buffer_cell BUFx4_ASAP7_75t_R
  set port_buffers 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq "core_clk"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "BUFx4_ASAP7_75t_R"} {
        $inst setDoNotTouch 1
        [$bterm getNet] setDoNotTouch 1
        incr port_buffers
      }
    }
  }
  progress "$port_buffers input buffers at the pins"
}

# Repair slew, load and setup on the placed wires
estimate_parasitics -placement
progress "repairing design rules"
repair_design -slew_margin 20 -cap_margin 20
if {!$quick} {
  progress "repairing setup"
  repair_timing -setup -setup_margin 0 {*}$repair_effort
}

# Save the repaired placement, so that legalization can be rerun alone
write_db $build/$level/3_place_repaired.odb

# Legalize
progress "detailed placement"
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

progress "legalized, writing the database"
write_db $build/$level/3_place.odb
write_def $build/$level/3_place.def

# Report cells and utilization
# Utilization is standard cells, taps aside, over the core less the macros.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
set cell_area 0.0
set cells 0
set flops 0
set buffers 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* $name] || [$master getType] eq "CORE_WELLTAP" || [$master isFiller]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[$master isSequential]} {
    incr flops
  }
  if {[regexp {^(BUF|INV|HB)} $name]} {
    incr buffers
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

# Report timing
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set summary [open $reports/3_place_summary.txt w]
foreach channel [list stdout $summary] {
  puts $channel "level $level at placement"
  puts $channel [format "cells %d (flops %d, buffers and inverters %d, SLVT %.1f%%)" $cells $flops $buffers [expr {100.0 * $slvt / $cells}]]
  puts $channel [format "cell area %.1f um2, free area %.1f um2, utilization %.1f%%" $cell_area [expr {$core_area - $macro_area}] $utilization]
  puts $channel [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (SS, ideal clocks)" [expr {$wns * 1e12}] [expr {$tns * 1e12}] [expr {$hold * 1e12}]]
}
close $summary
report_checks -path_delay max -group_path_count 5 -format end > $reports/3_place_endpoints.txt
report_checks -path_delay max -fields {fanout cap slew} -digits 1 > $reports/3_place_worst_path.txt
report_tns > $reports/3_place_tns.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_drv.txt
check_setup -verbose > $reports/3_place_check_setup.txt
report_design_area

# Estimate congestion
# Global routing here only measures overflow and is not saved. The first pass
# has no rip-up, so its overflow shows where demand exceeds the tracks; the
# second shows what rip-up leaves. At the top, the second global_route of
# the session stopped with GRT-0228 on an edge whose usage had wrapped to
# 65535, and wrote its report under a garbled name, so the top runs only
# the pass with rip-up.
if {$quick} {
  progress "congestion estimate skipped in the quick placement"
} elseif {$level eq "idwt_engine"} {
  progress "congestion estimate without rip-up"
  global_route -allow_congestion -congestion_iterations 0 -verbose \
    -congestion_report_file $reports/3_place_congestion.rpt
  progress "congestion estimate with 30 rip-up passes"
  global_route -allow_congestion -congestion_iterations 30 -verbose
} else {
  progress "congestion estimate with 30 rip-up passes"
  global_route -allow_congestion -congestion_iterations 30 -verbose \
    -congestion_report_file $reports/3_place_congestion.rpt
}
