# ijiraq_idwt clock tree

source $::env(IDWT_ROOT)/flow/scripts/top_libraries.tcl

set stage_dir $build/ijiraq_idwt
set reports $stage_dir/reports
file mkdir $reports
read_db $stage_dir/3_place.odb
set sdc $::env(IDWT_ROOT)/flow/sdc/ijiraq_idwt.sdc
read_sdc $sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Wire models and layers
# The tree is estimated on M5 (19 ohm/um) rather than with the platform's
# 51 ohm/um, and signals on M6 and M7 as in placement.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_wire_rc -signal -layers {M6 M7}
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Buffer the ports
# Every port that switches gets a buffer of its own beside its pin, which
# placement left out because the chains' scan_out ports are only connected
# at stitching. The clock ports are left to the tree builder.
buffer_ports -inputs -outputs
puts "cts: ports buffered"

# Registers that launch into each memory
# They are found while the memories are still clocked, since an unclocked
# memory has no checks on its inputs.
set launchers [dict create]
foreach inst [$block getInsts] {
  if {![string match fakeram7_* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set inputs {}
  foreach pin [get_pins $name/*] {
    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ne "clk"} {
      lappend inputs $pin
    }
  }
  set starts {}
  foreach path [find_timing_paths -to $inputs -path_delay min -group_path_count 2000 -endpoint_path_count 2 -unique_paths_to_endpoint] {
    set clock_pin [get_pins -quiet [get_name [get_cells -of_objects [get_property $path startpoint]]]/CLK]
    if {[llength $clock_pin]} {
      lappend starts [get_full_name $clock_pin]
    }
  }
  set starts [lsort -unique $starts]
  if {![llength $starts]} {
    error "cts: no register launches into $name"
  }
  dict set launchers $inst $starts
}

# Registers that talk to each engine
# They launch into its inputs or capture from its outputs, and are found
# while the engines are still clocked.
set talking [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "idwt_engine"} {
    continue
  }
  set name [$inst getName]
  set ports {}
  foreach pin [get_pins $name/*] {
    if {[get_property $pin lib_pin_name] ni {core_clk scan_en test_mode}} {
      lappend ports $pin
    }
  }
  set registers {}
  foreach path [find_timing_paths -through $ports -path_delay max -group_path_count 2000 -endpoint_path_count 1] {
    foreach point [list [get_property $path startpoint] [get_property $path endpoint]] {
      set clock_pin [get_pins -quiet [get_name [get_cells -of_objects $point]]/CLK]
      if {[llength $clock_pin]} {
        lappend registers [get_full_name $clock_pin]
      }
    }
  }
  dict set talking $inst [lsort -unique $registers]
}

# Take the memories and the engines off the tree
# The tree builder puts them on one macro tree and balances the registers
# to the engines through delay buffers spread over the register tree, which
# left the registers 270 ps apart. The memories' and engines' clock pins are
# disconnected here, the registers get a tree of their own, and the
# engines and memories are hung on branches of their own afterwards.
set memories {}
set engines {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram7_* $master]} {
    set pin [$inst findITerm clk]
    lappend memories $inst
  } elseif {$master eq "idwt_engine"} {
    set pin [$inst findITerm core_clk]
    lappend engines $inst
  } else {
    continue
  }
  if {[[$pin getNet] getName] ne "core_clk"} {
    error "[$inst getName] is not clocked by core_clk"
  }
  $pin disconnect
}
puts "cts: [llength $memories] memories and [llength $engines] engines taken off core_clk"

# Insertion delay of the engine at the slow corner
# The routed engine's views carry it as their clock tree path. The
# placement abstract's clock is ideal, and its clock tree path is the
# unbuffered clock net's delay, which no tree would have, so it is taken
# as zero there.
set engine_insertion 0.0
if {$::env(IDWT_ENGINE_CLOCK) ne "ideal"} {
  set view [open $engine_views/idwt_engine_SS.lib]
  set text [read $view]
  close $view
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> engine_insertion]} {
    error "cts: no max_clock_tree_path in the engine's slow view"
  }
}
puts [format "cts: engine insertion delay %.1f ps at the slow corner" $engine_insertion]

# Build the register tree
puts "cts: [clock format [clock seconds] -format %H:%M:%S -gmt 1] building the tree"
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock arrival at a pin, early at the fast corner or late at the slow one
proc arrival {pin_name side} {
  return [get_property [get_pins $pin_name] arrival_${side}_rise]
}
proc driver_pin {net} {
  set driver [$net getFirstOutput]
  return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Build the timing graph before its arrivals are read
report_worst_slack -max

# Place a clock buffer and drive a new net from it
# make_net appends a number to the name it is given, so the net's own
# name is returned.
proc add_clock_buffer {name cell x y input} {
  make_instance $name $cell
  place_inst -name $name -location [list $x $y] -status PLACED
  set output [[sta::sta_to_db_net [make_net ${name}_net]] getName]
  connect_pin $input $name/A
  connect_pin $output $name/Y
  return $output
}

# Move loads from one net to another
proc move_loads {iterms net_name} {
  foreach iterm $iterms {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    disconnect_pin [[$iterm getNet] getName] $pin
    connect_pin $net_name $pin
  }
}

# Put a chain of buffers between the clock port and some of its loads
set chain_count 0
proc insert_root_chain {iterms count} {
  global chain_count port_x port_y
  set net core_clk
  for {set index 0} {$index < $count} {incr index} {
    incr chain_count
    set net [add_clock_buffer clkchain_$chain_count BUFx4_ASAP7_75t_L [expr {$port_x + 2.0}] $port_y $net]
  }
  move_loads $iterms $net
}

# Build the engine branch
# The engines' clock pins sit at the middle of their west edges, 330 to
# 460 um from the clock port. The branch runs east along the crossing
# channel to the trunk, where it splits north and south into one buffer
# for each pair of engines.
set port_box [[$block findBTerm core_clk] getBBox]
set port_x [expr {[$port_box xMax] / double($dbu)}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set engine_cell BUFx12f_ASAP7_75t_L
set trunk_x [expr {[[[lindex $engines 0] getBBox] xMin] / double($dbu) - 10.0}]
set net core_clk
set step 0
foreach x [list 20.0 100.0 180.0 260.0 $trunk_x] {
  set net [add_clock_buffer engine_clock_[incr step] $engine_cell $x $port_y $net]
}
set trunk_net $net
set engine_pins {}
foreach pair [list [lrange $engines 0 1] [lrange $engines 2 3]] {
  set ys {}
  foreach engine $pair {
    set box [[$engine findITerm core_clk] getBBox]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set net [add_clock_buffer engine_clock_[incr step] $engine_cell $trunk_x [mean $ys] $trunk_net]
  foreach engine $pair {
    connect_pin $net [$engine getName]/core_clk
    lappend engine_pins [$engine getName]/core_clk
  }
}
estimate_parasitics -placement

# Balance the registers to the engines
# Each engine's registers see its pin's arrival plus its insertion delay.
# The registers that talk to the engines must match that mean, so a chain
# of buffers goes in at the root of the register tree, or of the engine
# branch where the engines come first. A buffer of the chain is first taken
# as 28 ps at the slow corner, and each later pass uses the delay that the
# previous chain measured.
proc engine_lead {} {
  global engine_pins engine_insertion talking
  set inside [mean [lmap pin $engine_pins {expr {[arrival $pin max] + $engine_insertion}}]]
  set registers {}
  dict for {engine pins} $talking {
    lappend registers {*}$pins
  }
  return [expr {$inside - [mean [lmap pin $registers {arrival $pin max}]]}]
}
set buffer_delay 28.0
set lead [engine_lead]
for {set pass 1} {$pass <= 4} {incr pass} {
  puts [format "cts: engines' registers %.1f ps after the registers that talk to them (slow)" $lead]
  set count [expr {int(round(abs($lead) / $buffer_delay))}]
  if {!$count} {
    break
  }
  set loads {}
  foreach iterm [[$block findNet core_clk] getITerms] {
    if {[$iterm isInputSignal] && ([string match engine_clock_* [[$iterm getInst] getName]] == ($lead < 0))} {
      lappend loads $iterm
    }
  }
  insert_root_chain $loads $count
  estimate_parasitics -placement
  set previous $lead
  set lead [engine_lead]
  set buffer_delay [expr {max(5.0, abs($previous - $lead) / $count)}]
}
puts [format "cts: engines' registers %.1f ps after the registers that talk to them (slow)" [engine_lead]]

# Nets of the core_clk tree below the port, through buffers only
set tree_nets {}
set frontier [list [$block findNet core_clk]]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] ||
          [string match engine_clock_* [$inst getName]]} {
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
puts "cts: [llength $tree_nets] nets in the core_clk tree"

# Keep the leaf nets, which drive registers, as taps for the memories, so
# that a tap's driver arrives within a few picoseconds of its loads.
set leaf_nets {}
foreach net $tree_nets {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]} {
      lappend leaf_nets $net
      break
    }
  }
}
puts "cts: [llength $leaf_nets] leaf nets"

# Register clock arrivals at the slow corner
proc register_spread {label} {
  set values {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      lappend values [get_property $pin arrival_max_rise]
    }
  }
  set values [lsort -real $values]
  set count [llength $values]
  puts [format "cts: %s, %d registers from %.0f to %.0f ps, tenth %.0f, median %.0f, ninth tenth %.0f (slow)" \
    $label $count [lindex $values 0] [lindex $values end] [lindex $values [expr {$count / 10}]] \
    [lindex $values [expr {$count / 2}]] [lindex $values [expr {$count * 9 / 10}]]]
}
register_spread "tree built"

# Tree net near a point whose driver's arrival is nearest a target
# A micron of wire to the tap is weighed like half a picosecond. Taps
# farther than 120 um, and nets that already took four memories, are not
# used.
set added_loads [dict create]
proc choose_tap {x y target} {
  global leaf_nets dbu added_loads
  set best ""
  set best_cost 1e12
  foreach net $leaf_nets {
    if {[dict exists $added_loads $net] && [dict get $added_loads $net] >= 4} {
      continue
    }
    lassign [[[$net getFirstOutput] getInst] getLocation] net_x net_y
    set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
    if {$distance > 120.0} {
      continue
    }
    set cost [expr {abs($target - [arrival [driver_pin $net] min]) + 0.5 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  if {$best eq ""} {
    error "cts: no tree net within 120 um of [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
  }
  return $best
}

# Hang the memories on the register tree
# A memory's clock must lead the mean fast-corner clock arrival at the
# registers that launch into it by 25 ps, because its hold (50 ps, 55 with
# the derate) exceeds a local register's fast clock-to-output. The tap is
# first chosen for 5 ps of wire to the pin, then moved by what the measured
# lead still lacks.
set lead 25.0
set launch_mean [dict create]
set wire [dict create]
foreach memory $memories {
  dict set launch_mean $memory [mean [lmap pin [dict get $launchers $memory] {arrival $pin min}]]
  dict set wire $memory 5.0
}
set pending $memories
for {set attempt 1} {$attempt <= 4 && [llength $pending]} {incr attempt} {
  foreach memory $pending {
    set box [[$memory findITerm clk] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set pin [$memory findITerm clk]
    if {[$pin getNet] ne "NULL"} {
      dict incr added_loads [$pin getNet] -1
      $pin disconnect
    }
    set tap [choose_tap $x $y [expr {[dict get $launch_mean $memory] - $lead - [dict get $wire $memory]}]]
    $pin connect $tap
    dict incr added_loads $tap
  }
  estimate_parasitics -placement
  set next {}
  foreach memory $pending {
    set name [$memory getName]
    set measured [expr {[dict get $launch_mean $memory] - [arrival $name/clk min]}]
    puts [format "cts: %s on %s, %.1f ps ahead of its launching registers" $name [[[$memory findITerm clk] getNet] getName] $measured]
    if {abs($measured - $lead) > 8.0} {
      dict set wire $memory [expr {[dict get $wire $memory] + $lead - $measured}]
      lappend next $memory
    }
  }
  set pending $next
}
foreach memory $pending {
  puts "cts: [$memory getName] left outside 25 +/- 8 ps"
}

# Save the tree before repair, for diagnosis
write_db $stage_dir/4_cts_tree.odb

# Time against the built tree
# The port budgets count from the mean clock arrival at the registers, so
# the constraints are read again once the tree exists.
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
report_slack cts "before repair"

# Engines against the registers that talk to them
# Each engine's registers see its pin's arrival plus the insertion delay of
# its view, which the top's registers on its ports should match.
proc engine_balance {label} {
  global block
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "idwt_engine"} {
      continue
    }
    set name [$inst getName]
    set ports {}
    foreach pin [get_pins $name/*] {
      if {[get_property $pin lib_pin_name] ni {core_clk scan_en test_mode}} {
        lappend ports $pin
      }
    }
    set talking {}
    foreach path [find_timing_paths -through $ports -path_delay max -group_path_count 400 -endpoint_path_count 1] {
      foreach point [list [get_property $path startpoint] [get_property $path endpoint]] {
        set clock_pin [get_pins -quiet [get_name [get_cells -of_objects $point]]/CLK]
        if {[llength $clock_pin]} {
          lappend talking [get_full_name $clock_pin]
        }
      }
    }
    set talking [lsort -unique $talking]
    set pin_arrival [arrival $name/core_clk max]
    puts [format "cts: %s %s, pin at %.1f ps, registers inside at %.1f ps, %d registers on its ports at %.1f ps (slow)" \
      $label $name $pin_arrival [expr {$pin_arrival + $::engine_insertion}] [llength $talking] \
      [expr {[llength $talking] ? [mean [lmap pin $talking {arrival $pin max}]] : 0.0}]]
  }
}

engine_balance "before repair"

# Repair setup, then hold
# Hold is repaired with a 5 ps margin. The platform bars the HB delay cells
# with the other xp cells, which leaves only buffers of 15 ps or less, so
# the delay cells are allowed for hold repair alone.
set cells_before [llength [$block getInsts]]
puts "cts: [clock format [clock seconds] -format %H:%M:%S -gmt 1] repairing setup"
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10
set cells_setup [llength [$block getInsts]]
puts "cts: [clock format [clock seconds] -format %H:%M:%S -gmt 1] repairing hold"
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 5 -max_buffer_percent 20
set_dont_use {HB*xp67_ASAP7_75t_*}
set hold_buffers [expr {[llength [$block getInsts]] - $cells_setup}]
puts "cts: [expr {$cells_setup - $cells_before}] cells from setup repair, $hold_buffers hold buffers"

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_db $stage_dir/4_cts.odb
report_slack cts "after repair"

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
engine_balance "after repair"
set summary [open $reports/4_cts_summary.txt w]
foreach channel [list stdout $summary] {
  puts $channel "ijiraq_idwt after the clock tree (engine views from $engine_views)"
  foreach scene {slow fast} {
    puts $channel [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $scene {*}[scene_slack $scene]]
  }
  puts $channel "cells [llength [$block getInsts]], hold buffers $hold_buffers"
}
close $summary
