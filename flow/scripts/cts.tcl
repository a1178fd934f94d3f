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

# Keep repair off the input pins' nets
# Each data input drives one kept buffer beside its pin, and hold repair
# stops when it tries to buffer a pin's net ahead of a kept cell (RSZ-3009).
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isDoNotTouch]} {
      $net setDoNotTouch 1
    }
  }
}
set dbu [$block getDbUnitsPerMicron]

# Wire models
# The tree runs on M4 and M5, so clock wires are estimated on M5 rather than
# with the platform's 51 ohm/um.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M5 -clock M4-M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Find the clock gates
# Each lane clocks its two line memories through one gate. Every other gate
# clocks registers only.
set memory_gates {}
set register_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set memories {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] isBlock]} {
      lappend memories [$iterm getInst]
    }
  }
  if {[llength $memories]} {
    dict set memory_gates [$inst getName] $memories
  } else {
    lappend register_gates $inst
  }
}
puts "cts: [llength $register_gates] register clock gates, [dict size $memory_gates] memory clock gates"

# Registers that launch into each memory
# They are found while the memories are still clocked, since an unclocked
# memory has no checks on its inputs.
set launchers [dict create]
dict for {gate memories} $memory_gates {
  foreach memory $memories {
    set inputs {}
    foreach pin [get_pins [$memory getName]/*] {
      if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ne "clk"} {
        lappend inputs $pin
      }
    }
    set starts {}
    foreach path [find_timing_paths -to $inputs -path_delay min -group_path_count 10000 -endpoint_path_count 4 -unique_paths_to_endpoint] {
      set clock_pin [get_pins -quiet [get_name [get_cells -of_objects [get_property $path startpoint]]]/CLK]
      if {[llength $clock_pin]} {
        lappend starts [get_full_name $clock_pin]
      }
    }
    dict set launchers $memory [lsort -unique $starts]
    puts "cts: [$memory getName] is fed from [llength [dict get $launchers $memory]] registers"
  }
}

# Split sinks into clusters of at most size sinks and diameter dbu
# Each split cuts the longer side at the point that leaves whole clusters
# of equal count on both sides, so the clusters of one group differ by one
# sink at most unless the diameter forces another cut.
proc split_clusters {points size diameter} {
  set count [llength $points]
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  set parts [expr {($count + $size - 1) / $size}]
  if {$count < 2 || ($parts <= 1 && max($width, $height) <= $diameter)} {
    return [list $points]
  }
  set parts [expr {max($parts, 2)}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set cut [expr {int(round($count * double($parts / 2) / $parts))}]
  return [concat \
    [split_clusters [lrange $sorted 0 [expr {$cut - 1}]] $size $diameter] \
    [split_clusters [lrange $sorted $cut end] $size $diameter]]
}

# Input pins on a net, with their locations
proc net_sinks {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] - x y
      lappend points [list $iterm $x $y]
    }
  }
  return $points
}

# Place a cell at the centre of its cluster
proc place_at_centroid {inst points} {
  set count [llength $points]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / $count}]
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Copy a clock gate onto a new output net, with its other pins shared
proc clone_gate {gate name net_name} {
  global block
  set clone [odb::dbInst_create $block [$gate getMaster] $name]
  foreach pin {CLK ENA SE} {
    [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$clone findITerm GCLK] connect $net
  return $clone
}

# Move sink pins onto a net
proc move_sinks {points net} {
  foreach point $points {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $net
  }
}

# Clone the register gates into their clusters
# Every leaf cluster, gated or not, is driven by one cell from the tree's
# last level, so gated and ungated registers sit behind the same number of
# stages. A gate is cloned once for each cluster of its registers, and every
# clone shares the gate's enable, test enable and clock input. Leaves stay
# within 20 um, narrower than a memory with its halos, so that no leaf net
# has to run around a memory.
set leaf_size 24
set leaf_diameter [expr {20 * $dbu}]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set leaves {}
foreach gate $register_gates {
  set output [[$gate findITerm GCLK] getNet]
  $output setSigType CLOCK
  $gate swapMaster $gate_master
  set clusters [split_clusters [net_sinks $output] $leaf_size $leaf_diameter]
  place_at_centroid $gate [lindex $clusters 0]
  lappend leaves $gate
  set index 0
  foreach cluster [lrange $clusters 1 end] {
    incr index
    set clone [clone_gate $gate "[$gate getName]_leaf$index" "[$output getName]_leaf$index"]
    move_sinks $cluster [[$clone findITerm GCLK] getNet]
    place_at_centroid $clone $cluster
    lappend leaves $clone
  }
}
puts "cts: [llength $register_gates] register gates drive [llength $leaves] leaves"

# Drive the ungated registers through leaf buffers
set buffer_master [[ord::get_db] findMaster BUFx5_ASAP7_75t_L]
set root [$block findNet core_clk]
set registers {}
foreach point [net_sinks $root] {
  if {![string match ICG* [[[[lindex $point 0] getInst] getMaster] getName]]} {
    lappend registers $point
  }
}
set index 0
foreach cluster [split_clusters $registers $leaf_size $leaf_diameter] {
  incr index
  set buffer [odb::dbInst_create $block $buffer_master core_clk_leaf$index]
  [$buffer findITerm A] connect $root
  set net [odb::dbNet_create $block core_clk_leaf${index}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  move_sinks $cluster $net
  place_at_centroid $buffer $cluster
  lappend leaves $buffer
}
puts "cts: [llength $registers] ungated registers behind $index leaf buffers"

# Give each memory a gate of its own
# A memory's clock pin loads 25 fF, so each memory of a pair gets its own
# copy of the pair's gate, placed above the memory's top edge at its clock
# pin, which the pair's mirrored memories face into their channel.
set memory_gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set halo 2.0
set memory_leaves [dict create]
dict for {gate memories} $memory_gates {
  set gate_inst [$block findInst $gate]
  $gate_inst swapMaster $memory_gate_master
  set output [[$gate_inst findITerm GCLK] getNet]
  set index 0
  foreach memory $memories {
    set clock_pin [$memory findITerm clk]
    if {$index == 0} {
      set driver $gate_inst
    } else {
      set driver [clone_gate $gate_inst "${gate}_memory$index" "[$output getName]_memory$index"]
      $clock_pin disconnect
      $clock_pin connect [[$driver findITerm GCLK] getNet]
    }
    set box [$clock_pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [$memory_gate_master getWidth] / 2}]
    set y [expr {[[$memory getBBox] yMax] + round($halo * $dbu)}]
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    dict set memory_leaves $driver $memory
    incr index
  }
}

# Buffer the gate enables
# The clones multiply the loads of the enable and scan enable nets.
puts "cts: repairing the enable nets"
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# Legalize the leaf drivers
detailed_placement
check_placement -verbose

# Take the memory gates off the tree
# The memories' hold (50 ps, 55 with the derate) exceeds a local register's
# fast clock-to-output, so each memory gate is hung on the tree after it is
# built, ahead of the registers that feed its memory.
foreach driver [dict keys $memory_leaves] {
  [$driver findITerm CLK] disconnect
}

# Build the tree above the leaf drivers
# The tree builder sees only core_clk, whose sinks are now the gates and the
# leaf buffers, so it builds no subtree below them and inserts no delay
# buffers, since every sink is one stage from its registers.
puts "cts: building the tree"
clock_tree_synthesis -clk_nets core_clk -no_insertion_delay -repair_clock_nets \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 30 \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# Build the timing graph before its arrivals are read
report_worst_slack -max

# Median of a list
proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Sizes that a tree cell may take
proc sizes {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
  } elseif {[string match core_clk_leaf* [$inst getName]]} {
    return {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
  }
  return {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
}

# Align the output arrivals of one tree level by sizing
# Each cell takes the size that brings its output, late at SS and early at
# FF, nearest the level's median, as long as its output slew at SS stays
# under 65 ps (about 43 ps at TT). Sizing makes up for uneven loads, which
# the tree builder leaves at its last level and the leaf clusters leave
# below it, and the levels are aligned from the root down, so that each
# level also absorbs what the level above left. A swap drops the estimated
# wires of the net that feeds the cell, which shifts every size's delay
# alike, so each size is judged by how far its delay differs from that of
# the present size under the same swap.
proc align_level {cells} {
  set outputs [lmap cell $cells {sta::find_pin [$cell getName]/[[[$cell getFirstOutput] getMTerm] getName]}]
  set late_outputs [lmap pin $outputs {get_property $pin arrival_max_rise}]
  set early_outputs [lmap pin $outputs {get_property $pin arrival_min_rise}]
  set late_target [median $late_outputs]
  set early_target [median $early_outputs]
  set changed 0
  foreach cell $cells output $outputs late $late_outputs early $early_outputs {
    set input [sta::find_pin [$cell getName]/[expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
    set original [[$cell getMaster] getName]
    set delays [dict create]
    foreach size [sizes $cell] {
      $cell swapMaster [[ord::get_db] findMaster $size]
      if {[get_property $output slew_max_rise] <= 65.0 || $size eq $original} {
        dict set delays $size [list \
          [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}] \
          [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]]
      }
    }
    lassign [dict get $delays $original] late_now early_now
    set best $original
    set best_error [expr {abs($late - $late_target) + abs($early - $early_target)}]
    dict for {size delay} $delays {
      lassign $delay late_delay early_delay
      set error [expr {abs($late + $late_delay - $late_now - $late_target) \
        + abs($early + $early_delay - $early_now - $early_target)}]
      if {$error < $best_error} {
        set best_error $error
        set best $size
      }
    }
    $cell swapMaster [[ord::get_db] findMaster $best]
    if {$best ne $original} {
      incr changed
    }
  }
  estimate_parasitics -placement
  return $changed
}

# Tree levels from the root down, then the leaf drivers
set levels [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_(\d+|leaf)_} [$inst getName]]} {
    regexp {^clkbuf_(\d+|leaf)_} [$inst getName] - level
    dict lappend levels [expr {$level eq "leaf" ? 99 : $level}] $inst
  }
}
dict set levels 100 $leaves
foreach level [lsort -integer [dict keys $levels]] {
  set cells [dict get $levels $level]
  puts "cts: level $level, [align_level $cells] of [llength $cells] cells resized"
}
set sizes [dict create]
foreach leaf $leaves {
  dict incr sizes [[$leaf getMaster] getName]
}
puts "cts: leaf sizes $sizes"
detailed_placement
estimate_parasitics -placement

# Taps for the memory gates
# Nets of the first two levels span half the block, so a gate hung on one
# would read a long wire.
set taps {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_(leaf|[2-9]|\d\d)_} [$inst getName]]} {
    lappend taps [[$inst findITerm Y] getNet]
  }
}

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

# Taps whose driver lies within a distance of a point, nearest first
proc near_taps {x y distance} {
  global taps dbu
  set near {}
  foreach net $taps {
    lassign [[[$net getFirstOutput] getInst] getLocation] net_x net_y
    set span [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$span <= $distance * $dbu} {
      lappend near [list $span $net]
    }
  }
  return [lmap item [lsort -integer -index 0 $near] {lindex $item 1}]
}

# Hang each memory gate on the tree
# A memory's clock must lead the mean fast-corner arrival at the registers
# that launch into it by 25 ps. The gate is tried on each of the eight
# nearest taps within 40 um and stays on the one that gives the lead most
# nearly.
set lead 25.0
dict for {driver memory} $memory_leaves {
  set clock_pin [$driver findITerm CLK]
  set launch_mean [mean [lmap pin [dict get $launchers $memory] {arrival $pin min}]]
  set memory_pin [$memory getName]/clk
  lassign [$driver getLocation] x y
  set best ""
  set best_error 1e12
  foreach net [lrange [near_taps $x $y 40] 0 7] {
    if {[$clock_pin getNet] ne "NULL"} {
      $clock_pin disconnect
    }
    $clock_pin connect $net
    estimate_parasitics -placement
    set error [expr {abs($launch_mean - [arrival $memory_pin min] - $lead)}]
    if {$error < $best_error} {
      set best_error $error
      set best $net
    }
  }
  $clock_pin disconnect
  $clock_pin connect $best
  estimate_parasitics -placement
  puts [format "cts: %s clocked from %s, %.1f ps ahead of its launching registers at FF" \
    [$memory getName] [$best getName] [expr {$launch_mean - [arrival $memory_pin min]}]]
}

# Save the tree before repair, for diagnosis
write_db $stage_dir/4_cts_tree.odb

# Time against the built tree
# The port budgets count from the mean clock arrival at the registers, so
# the constraints are read again once the tree exists.
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement

# Register clock figures in ps
# Arrivals are late at the slow corner and early at the fast one, and the
# slew is the worst rise at either.
proc clock_figures {} {
  set late {}
  set early {}
  set slew 0.0
  foreach pin [get_pins -hierarchical */CLK] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
  }
  set text {}
  foreach {label values} [list slow $late fast $early] {
    set average [mean $values]
    set variance [mean [lmap value $values {expr {($value - $average) ** 2}}]]
    lappend text [format "%s %.1f to %.1f ps (mean %.1f, std %.1f)" $label \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $average [expr {sqrt($variance)}]]
  }
  return "register clock [join $text {, }], worst slew [format %.1f $slew] ps"
}
puts "cts: [clock_figures]"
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
  puts $channel [clock_figures]
  puts $channel "cells [llength [$block getInsts]], hold buffers $hold_buffers"
}
close $summary
