# idwt_engine clock tree

source $::env(IDWT_ROOT)/flow/scripts/libraries.tcl

# Add the fast corner
# libraries.tcl reads the slow corner. The fast Liberty joins it here, and
# each scene takes its own libraries, the memories' typical view in both.
foreach vt {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_211120.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
define_scene slow -liberty [lmap library [get_libs {*_SS_* fakeram*}] {get_name $library}]
define_scene fast -liberty [lmap library [get_libs {*_FF_* fakeram*}] {get_name $library}]

set stage_dir $build/idwt_engine
set reports $stage_dir/reports
file mkdir $reports
read_db $stage_dir/3_place.odb
set sdc $::env(IDWT_ROOT)/flow/sdc/idwt_engine.sdc
read_sdc $sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Wire models
# The tree runs on M4 and M5, so clock wires are estimated on M5 rather than
# with the platform's 51 ohm/um.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M5 -clock M4-M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Find the memory clock gates
# Each lane clocks its two line memories through one clock gate.
set memory_gates {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "memory [$inst getName] is not clocked by a clock gate"
  }
  dict lappend memory_gates [$gate getName] $inst
}

# Take the memory gates off the tree
# The memories' hold (50 ps, 55 with the derate) exceeds a local register's
# fast clock-to-output, so each memory gate is hung on the register tree
# after the tree is built, ahead of the registers that feed its memories.
dict for {gate memories} $memory_gates {
  disconnect_pin [[[[$block findInst $gate] findITerm CLK] getNet] getName] $gate/CLK
}

# Build the tree
# Leaf clusters are kept within 20 um, narrower than a memory with its
# halos, because the global router takes a leaf net that straddles a memory
# pair around the memories' top on M2 and M3. Clusters of 80 um did that
# and read up to 125 ps later at global route than at placement. Repeaters
# every 60 um break the long nets from a gate to its subtree, one of which
# carried 66 fF and 111 ps unbuffered at global route.
puts "cts: building the tree"
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 40 -sink_clustering_max_diameter 20 -distance_between_buffers 60 \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set_propagated_clock [all_clocks]

# Move leaf buffers to their registers
# The tree builder leaves some leaf buffers at the branch points of its
# H-tree, up to 40 um from their registers and across a memory. The global
# router takes leaf nets on M2 and M3, around the memory, which added up to
# 140 ps to a leaf that the placement estimate had at 12. Each buffer that
# drives no other buffer is moved to the median of its loads.
set moved_leaves 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match *clkbuf_* [$inst getName]] || ![string match BUF* [$master getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal] || [string match *clkload* [$load getName]]} {
      continue
    }
    if {[string match BUF* [[$load getMaster] getName]]} {
      set xs {}
      break
    }
    set box [$load getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {![llength $xs]} {
    continue
  }
  set x [expr {[lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]] - [$master getWidth] / 2}]
  set y [expr {[lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]] - [$master getHeight] / 2}]
  lassign [$inst getLocation] old_x old_y
  if {abs($x - $old_x) + abs($y - $old_y) > 5 * $dbu} {
    place_inst -name [$inst getName] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -status PLACED
    incr moved_leaves
  }
}
puts "cts: moved $moved_leaves leaf buffers to their registers"
estimate_parasitics -placement

# Tree nets
# Only buffers between the port and the first gate or register count, so a
# branch is never moved behind a gate.
set tree_nets {}
set frontier [list [$block findNet core_clk]]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend next $output
        lappend tree_nets $output
      }
    }
  }
  set frontier $next
}
puts "cts: [llength $tree_nets] nets in the ungated tree"

# Clock arrival at a pin, early at the fast corner or late at the slow one
proc arrival {pin_name side} {
  return [get_property [get_pins $pin_name] arrival_${side}_rise]
}
proc driver_pin {net} {
  set driver [$net getFirstOutput]
  return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Tree net near a point whose driver's arrival is nearest a target
# A micron of wire to the tap is weighed like half a picosecond, so a near
# tap wins over a slightly better timed far one. Taps farther than 120 um,
# and nets that already took four moved branches, are not used.
set added_loads [dict create]
proc choose_tap {x y target side exclude} {
  global tree_nets dbu added_loads
  set best ""
  set best_cost 1e12
  foreach net $tree_nets {
    if {$net in $exclude || ([dict exists $added_loads $net] && [dict get $added_loads $net] >= 4)} {
      continue
    }
    lassign [[[$net getFirstOutput] getInst] getLocation] net_x net_y
    set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
    if {$distance > 120.0} {
      continue
    }
    set cost [expr {abs($target - [arrival [driver_pin $net] $side]) + 0.5 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  return $best
}

# Tree net near a point whose driver arrives early enough for a target
proc early_tap {x y target exclude} {
  global tree_nets dbu added_loads
  set best ""
  set best_cost 1e12
  foreach net $tree_nets {
    if {$net in $exclude || ([dict exists $added_loads $net] && [dict get $added_loads $net] >= 4)} {
      continue
    }
    set arrival [arrival [driver_pin $net] max]
    lassign [[[$net getFirstOutput] getInst] getLocation] net_x net_y
    set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
    if {$distance > 120.0 || $arrival > $target - 5.0} {
      continue
    }
    set cost [expr {$target - $arrival + 0.5 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  return $best
}

# Move a branch, given by its input pin, onto another tree net
proc move_branch {pin_name inst net} {
  global added_loads
  set iterm [$inst findITerm [lindex [split $pin_name /] end]]
  if {[$iterm getNet] eq $net} {
    return
  }
  if {[dict exists $added_loads [$iterm getNet]]} {
    dict incr added_loads [$iterm getNet] -1
  }
  disconnect_pin [[$iterm getNet] getName] $pin_name
  connect_pin [$net getName] $pin_name
  dict incr added_loads $net
}

# Hang a branch on a tree net through a chain of buffers placed beside it
# Each buffer adds about 17 ps at the slow corner.
set chain_cell BUFx4_ASAP7_75t_L
set chain_count 0
proc hang_through_chain {pin_name inst root count} {
  global tree_nets chain_cell chain_count block dbu
  move_branch $pin_name $inst $root
  set pin [lindex [split $pin_name /] end]
  lassign [$inst getLocation] x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  for {set index 0} {$index < $count} {incr index} {
    incr chain_count
    set name clkchain_$chain_count
    set input [[[$inst findITerm $pin] getNet] getName]
    make_instance $name $chain_cell
    place_inst -name $name -location $location -status PLACED
    set output [sta::sta_to_db_net [make_net ${name}_net]]
    disconnect_pin $input $pin_name
    connect_pin [$output getName] $pin_name
    connect_pin $input $name/A
    connect_pin [$output getName] $name/Y
    lappend tree_nets $output
  }
}

# Register clock pins below a clock net, through buffers
proc register_sinks {net} {
  set sinks {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      if {$current eq "NULL"} {
        continue
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match BUF* [$master getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
          lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    set frontier $next
  }
  return $sinks
}

# Build the timing graph before its arrivals are read
report_worst_slack -max

# Branches to balance
# Each register clock gate, and each leaf buffer of the ungated registers,
# is a branch whose registers arrive within a few picoseconds of each
# other. The tree builder balances the branches against each other only
# coarsely (their means spread over 130 ps), so they are moved to taps
# that bring every branch to the mean arrival of all registers. A leaf
# buffer never moves onto another leaf's net, to avoid a loop.
set branches [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[string match ICG* [$master getName]]} {
    if {[dict exists $memory_gates $name]} {
      continue
    }
    set sinks [register_sinks [[$inst findITerm GCLK] getNet]]
    if {[llength $sinks]} {
      dict set branches $name/CLK [list $inst $sinks [[$inst findITerm CLK] getNet] gate]
    }
  }
}
set leaf_nets {}
foreach net $tree_nets {
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength $sinks]} {
    set leaf [[$net getFirstOutput] getInst]
    dict set branches [$leaf getName]/A [list $leaf $sinks [[$leaf findITerm A] getNet] leaf]
    lappend leaf_nets $net
  }
}
set all_sinks {}
dict for {pin branch} $branches {
  lappend all_sinks {*}[lindex $branch 1]
}
set target [mean [lmap pin $all_sinks {arrival $pin max}]]
puts [format "cts: balancing %d branches of %d registers to %.1f ps at the slow corner" \
  [dict size $branches] [llength $all_sinks] $target]

# Taps of every branch, by net name
proc branch_taps {} {
  global branches
  return [dict map {pin branch} $branches {
    [[[lindex $branch 0] findITerm [lindex [split $pin /] end]] getNet] getName
  }]
}

# Each round is measured before its moves, and the taps of the best round
# are restored at the end, because the moves change the loads of the taps
# and a round can leave the tree worse than an earlier one.
set best_worst 1e12
set best_taps {}
for {set round 1} {$round <= 12} {incr round} {
  set moved 0
  set worst 0.0
  set ranked {}
  dict for {pin branch} $branches {
    set branch_mean [mean [lmap sink [lindex $branch 1] {arrival $sink max}]]
    lappend ranked [list [expr {$branch_mean - $target}] $branch_mean $pin]
    set worst [expr {max($worst, abs($branch_mean - $target))}]
  }
  if {$worst < $best_worst} {
    set best_worst $worst
    set best_taps [branch_taps]
  }

  # Move the worst branches first, at most 24 in a round and at most one
  # onto each net, so that the loads of the taps change slowly and the
  # branches do not swap taps back and forth.
  set taken {}
  foreach entry [lsort -real -decreasing -index 0 [lmap entry $ranked {linsert $entry 0 [expr {abs([lindex $entry 0])}]}]] {
    lassign $entry - error branch_mean pin
    lassign [dict get $branches $pin] inst sinks - kind
    if {abs($error) <= 10.0 || $moved >= 24} {
      continue
    }
    set tap [[$inst findITerm [lindex [split $pin /] end]] getNet]
    set below [expr {$branch_mean - [arrival [driver_pin $tap] max]}]
    lassign [$inst getLocation] x y
    set exclude [concat $taken [expr {$kind eq "leaf" ? $leaf_nets : {}}]]
    set net [choose_tap $x $y [expr {$target - $below}] max $exclude]
    set predicted [expr {$net eq "" ? $error : [arrival [driver_pin $net] max] + $below - $target}]

    # A late branch with no tap near it that is early enough hangs on an
    # earlier tap through a chain of buffers.
    if {$predicted > 15.0} {
      set root [early_tap $x $y [expr {$target - $below}] $exclude]
      if {$root ne ""} {
        set count [expr {round(($target - $below - [arrival [driver_pin $root] max]) / 17.0)}]
        if {$count >= 1} {
          hang_through_chain $pin $inst $root $count
          lappend taken $root
          incr moved
          continue
        }
      }
    }
    if {$net eq "" || $net eq $tap || abs($predicted) >= abs($error) - 5.0} {
      continue
    }
    move_branch $pin $inst $net
    lappend taken $net
    incr moved
  }
  puts [format "cts: round %d, worst branch %.1f ps from the target, %d branches moved" $round $worst $moved]
  if {!$moved} {
    break
  }
  estimate_parasitics -placement
}

# Restore the best round
set worst [tcl::mathfunc::max {*}[lmap {pin branch} $branches {
  expr {abs([mean [lmap sink [lindex $branch 1] {arrival $sink max}]] - $target)}
}]]
if {$worst > $best_worst} {
  puts [format "cts: restoring the taps of the best round (worst branch %.1f ps, now %.1f ps)" $best_worst $worst]
  dict for {pin net_name} $best_taps {
    move_branch $pin [lindex [dict get $branches $pin] 0] [$block findNet $net_name]
  }
  estimate_parasitics -placement
}

set errors [lsort -real [dict values [dict map {pin branch} $branches {
  expr {[mean [lmap sink [lindex $branch 1] {arrival $sink max}]] - $target}
}]]]
puts [format "cts: branches from %.1f to %.1f ps of the target, %d of %d within 20 ps" \
  [lindex $errors 0] [lindex $errors end] \
  [llength [lmap error $errors {expr {abs($error) <= 20.0 ? 1 : [continue]}}]] [llength $errors]]

# Remove tree buffers left without loads
set removed 1
while {$removed} {
  set removed 0
  foreach net $tree_nets {
    if {[llength [$net getITerms]] > 1} {
      continue
    }
    set inst [[$net getFirstOutput] getInst]
    set name [$inst getName]
    set net_name [$net getName]
    puts "cts: removing $name, which no longer drives anything"
    set tree_nets [lsearch -all -inline -not -exact $tree_nets $net]
    delete_instance $name
    delete_net $net_name
    incr removed
  }
}

# Place and size the memory gates
# Each gate moves to the mouth of its pair's pin channel, between the two
# clock pins, and is sized to drive both memories directly.
set gate_cell ICGx4_ASAP7_75t_R
set gate_master [[ord::get_db] findMaster $gate_cell]
set halo 2.0
dict for {gate memories} $memory_gates {
  set gate_inst [$block findInst $gate]
  set pin_x 0
  set top 0
  foreach memory $memories {
    set box [[$memory findITerm clk] getBBox]
    set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2}]
    set top [expr {max($top, [[$memory getBBox] yMax])}]
  }
  set pin_x [expr {$pin_x / [llength $memories]}]
  replace_cell $gate $gate_cell
  set x [expr {$pin_x - [$gate_master getWidth] / 2}]
  set y [expr {$top + round($halo * $dbu)}]
  place_inst -name $gate -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -status PLACED
  connect_pin [[choose_tap $x $y 0.0 min {}] getName] $gate/CLK
}
estimate_parasitics -placement

# Hang each memory gate on the tree
# The memories' clock must lead the mean fast-corner arrival at the
# registers that launch into them by 25 ps. The tap is first chosen for a
# 20 ps delay through the gate and its wires, then moved earlier by what
# the measured lead still lacks.
set lead 25.0
set launch_mean [dict create]
set delay [dict create]
dict for {gate memories} $memory_gates {
  set inputs {}
  foreach memory $memories {
    foreach pin [get_pins [$memory getName]/*] {
      if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ne "clk"} {
        lappend inputs $pin
      }
    }
  }
  set starts {}
  foreach path [find_timing_paths -to $inputs -path_delay min -group_path_count 10000 -endpoint_path_count 4 -unique_paths_to_endpoint] {
    set clock_pin [get_pins -quiet [get_name [get_cells -of_objects [get_property $path startpoint]]]/CLK]
    if {[llength $clock_pin]} {
      lappend starts [get_full_name $clock_pin]
    }
  }
  set starts [lsort -unique $starts]
  dict set launch_mean $gate [mean [lmap pin $starts {arrival $pin min}]]
  dict set delay $gate 20.0
  puts "cts: $gate feeds its memories from [llength $starts] registers"
}
set pending [dict keys $memory_gates]
for {set attempt 1} {$attempt <= 4 && [llength $pending]} {incr attempt} {
  foreach gate $pending {
    set gate_inst [$block findInst $gate]
    lassign [$gate_inst getLocation] x y
    set tap [choose_tap $x $y [expr {[dict get $launch_mean $gate] - $lead - [dict get $delay $gate]}] min {}]
    move_branch $gate/CLK $gate_inst $tap
  }
  estimate_parasitics -placement
  set next {}
  foreach gate $pending {
    set memory_pins [lmap memory [dict get $memory_gates $gate] {string cat [$memory getName] /clk}]
    set measured [expr {[dict get $launch_mean $gate] - [mean [lmap pin $memory_pins {arrival $pin min}]]}]
    set tap [[[$block findInst $gate] findITerm CLK] getNet]
    puts [format "cts: %s on %s, memories %.1f ps ahead" $gate [$tap getName] $measured]
    if {abs($measured - $lead) > 7.0} {
      dict set delay $gate [expr {[dict get $delay $gate] + $lead - $measured}]
      lappend next $gate
    }
  }
  set pending $next
}

# Save the tree before repair, for diagnosis
write_db $stage_dir/4_cts_tree.odb

# Time against the built tree
# The port budgets count from the mean clock arrival at the registers, so
# the constraints are read again once the tree exists.
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast

# Slack figures of one scene in ps
proc scene_slack {scene} {
  set handle [sta::find_scene $scene]
  return [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
    [expr {[sta::worst_slack_scene $handle max] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $handle max] * 1e12}] \
    [expr {[sta::worst_slack_scene $handle min] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $handle min] * 1e12}]]
}
foreach scene {slow fast} {
  puts "cts: before repair at $scene, [scene_slack $scene]"
}

# Repair setup, then hold
# Hold is repaired with a 6 ps margin, because the flat timing of the top
# reads hold inside the block a few picoseconds worse. The platform bars
# the HB delay cells with the other xp cells, which leaves only buffers
# of 15 ps or less, so the delay cells are allowed for hold repair alone.
set cells_before [llength [$block getInsts]]
puts "cts: repairing setup"
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 20
set cells_setup [llength [$block getInsts]]
puts "cts: repairing hold"
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Run hold repair again while it still adds buffers, because a call ends
# as soon as it backs one buffer out for setup, which left port paths
# with a single delay cell where they needed two.
for {set round 1} {$round <= 8} {incr round} {
  set count [llength [$block getInsts]]
  repair_timing -hold -hold_margin 6 -max_buffer_percent 20
  puts [format "cts: hold round %d, %d cells added, hold WNS %.1f ps" $round \
    [expr {[llength [$block getInsts]] - $count}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  if {[llength [$block getInsts]] == $count || [sta::worst_slack_cmd min] >= 6e-12} {
    break
  }
}
set_dont_use {HB*xp67_ASAP7_75t_*}
set hold_buffers [expr {[llength [$block getInsts]] - $cells_setup}]
puts "cts: [expr {$cells_setup - $cells_before}] cells from setup repair, $hold_buffers hold buffers"

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_db $stage_dir/4_cts.odb

# Report the tree and the timing
report_cts -out_file $reports/4_cts_tree.txt
report_clock_skew -setup -scenes slow > $reports/4_cts_skew.txt
report_clock_skew -hold -scenes fast >> $reports/4_cts_skew.txt
report_clock_latency -scenes slow >> $reports/4_cts_skew.txt
report_clock_latency -scenes fast >> $reports/4_cts_skew.txt
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1 > $reports/4_cts_setup.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -format end >> $reports/4_cts_setup.txt
report_checks -path_delay min -scenes fast -fields {fanout cap slew} -digits 1 > $reports/4_cts_hold.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end >> $reports/4_cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_drv.txt
set summary [open $reports/4_cts_summary.txt w]
foreach channel [list stdout $summary] {
  puts $channel "idwt_engine after the clock tree"
  foreach scene {slow fast} {
    puts $channel "$scene: [scene_slack $scene]"
  }
  puts $channel "cells [llength [$block getInsts]], hold buffers $hold_buffers"
}
close $summary
