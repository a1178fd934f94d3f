# ijiraq_idwt clock tree

source $::env(IDWT_ROOT)/flow/scripts/top_libraries.tcl
source $::env(IDWT_ROOT)/flow/scripts/top_clock_figures.tcl

set stage_dir $build/ijiraq_idwt
set reports $stage_dir/reports
file mkdir $reports
read_db $stage_dir/3_place.odb
set sdc $::env(IDWT_ROOT)/flow/sdc/ijiraq_idwt.sdc
read_sdc $sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc stamp {} {
  return [clock format [clock seconds] -format %H:%M:%S -gmt 1]
}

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
# at stitching. The clock ports are left to the tree.
buffer_ports -inputs -outputs
puts "cts: ports buffered"

# Repair slew and load on the ports' nets
# Placement's repair leaves a net that a port drives alone, so the wires from
# the scan ports down the egress strip to the engines' channel buffers
# (497 ps of slew in placement T6) are repaired once the ports have their
# buffers.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
puts "cts: [stamp] port nets repaired"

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
      lappend starts $clock_pin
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
        lappend registers $clock_pin
      }
    }
  }
  dict set talking $inst [lsort -unique $registers]
}

# Insertion delay of the engine at each corner
# The routed engine's views carry it as their clock tree path. The
# placement abstract's clock is ideal, and its clock tree path is the
# unbuffered clock net's delay, which no tree would have, so it is taken
# as zero there.
set engine_insertion [dict create slow 0.0 fast 0.0]
if {$::env(IDWT_ENGINE_CLOCK) ne "ideal"} {
  dict set engine_insertion slow [view_insertion $engine_views/idwt_engine_SS.lib]
  dict set engine_insertion fast [view_insertion $engine_views/idwt_engine_FF.lib]
}
puts [format "cts: engine insertion delay %.1f ps slow, %.1f ps fast" {*}[dict values $engine_insertion]]

# Take the memories and the engines off core_clk
# The tree builder would put them on one macro tree with the clock gates.
# The engines are hung on a branch of their own before the tree is built,
# and the memories on the register tree after it.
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
set engines [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $engines]
puts "cts: [llength $memories] memories and [llength $engines] engines taken off core_clk"

# Split the sinks into columns
# West of the engines the registers lie in a comb: the ingress strip, the
# three pair channels and the trunk strip run north to south, joined by the
# crossing channel. One H-tree over the whole field hung leaves in the
# sparse corners on branches up to 250 um away (a leaf of ingress
# registers in the south-west corner came 360 ps late), so each column
# gets a tree of its own, rooted where it meets the crossing channel. The
# egress strip lies east of the engines, over which no buffer can stand,
# and gets its own tree behind one crossing wire.
set column_west 1e9
set column_east 0
foreach engine $engines {
  set box [$engine getBBox]
  set column_west [expr {min($column_west, [$box xMin] / double($dbu))}]
  set column_east [expr {max($column_east, [$box xMax] / double($dbu))}]
}
set trunk_x [expr {$column_west - 8.0}]
set channels {}
foreach memory $memories {
  if {[[$memory getMaster] getName] eq "fakeram7_256x256"} {
    lassign [[$memory findITerm clk] getAvgXY] found x y
    lappend channels [expr {round($x / double($dbu))}]
  }
}
set columns [list [expr {[[$block getCoreArea] xMin] / double($dbu) + 12.0}]]
foreach {left right} [lsort -integer -unique $channels] {
  lappend columns [expr {($left + $right) / 2.0}]
}
lappend columns $trunk_x
set column_loads [dict create]
set east_loads {}
foreach iterm [[$block findNet core_clk] getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set x [expr {$x / double($dbu)}]
  if {$x > $column_east} {
    lappend east_loads $iterm
    continue
  }
  set nearest 0
  set best 1e9
  for {set index 0} {$index < [llength $columns]} {incr index} {
    if {abs($x - [lindex $columns $index]) < $best} {
      set best [expr {abs($x - [lindex $columns $index])}]
      set nearest $index
    }
  }
  dict lappend column_loads $nearest $iterm
}
foreach index [lsort -integer [dict keys $column_loads]] {
  puts [format "cts: column %d at x %.1f um, %d clock pins" $index [lindex $columns $index] [llength [dict get $column_loads $index]]]
}
puts "cts: [llength $east_loads] clock pins east of the engine column"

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
# The move is checked, so that no register is left without a clock.
proc move_loads {iterms net_name} {
  foreach iterm $iterms {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    disconnect_pin [[$iterm getNet] getName] $pin
    connect_pin $net_name $pin
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
      error "cts: $pin did not move to $net_name"
    }
  }
}

# Place a buffer 2 um east of the driver of a net
proc place_beside_driver {buffer net} {
  global dbu
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  $buffer setLocation [expr {$x + round(2.0 * $dbu)}] $y
  $buffer setPlacementStatus PLACED
}

# Tap buffers' inputs from the tree nets that give a pin its target
# Each item names a buffer, the pin whose clock arrival it sets, the target
# in ps, the nets it may be tapped from and a first guess of the delay from
# the tap's driver to the pin without wire. A micron of wire to the buffer
# is taken as 0.2 ps, and a tap is charged 0.1 ps for each micron, so that
# near taps, whose error the guess absorbs best, are preferred. The guess
# is corrected by the error measured at the pin, until the pin is within
# 5 ps of its target or five attempts are made, and a pin still off goes
# back to the best tap seen. A net takes at most three buffers, so that no
# branch slows much. With beside_tap set, each buffer stands beside the
# driver of the net it is tapped from, so that the long wire to the pin
# hangs on the buffer's own net: with the buffers at the memories, taps of
# up to 100 um on column roots and upper tree nets made whole columns late
# (column 3 by 53 ps at SS between the column balance and repair in trial
# T10b, which had been within 5 ps of the other columns).
proc retap {items scene side reach {beside_tap 0}} {
  global dbu
  set loads [dict create]
  set pending {}
  foreach item $items {
    lassign [[dict get $item buffer] getLocation] x y
    dict set item x [expr {$x / double($dbu)}]
    dict set item y [expr {$y / double($dbu)}]
    dict set item reach $reach
    lappend pending $item
  }
  set arrivals [dict create]
  set best_taps [dict create]
  for {set attempt 1} {$attempt <= 5 && [llength $pending]} {incr attempt} {
    set placed {}
    set untapped {}
    foreach item $pending {
      set input [[dict get $item buffer] findITerm A]
      if {[$input getNet] ne "NULL" && [dict exists $loads [$input getNet]]} {
        dict incr loads [$input getNet] -1
      }
      set best ""
      set best_cost 1e12
      foreach net [dict get $item taps] {
        if {[dict exists $loads $net] && [dict get $loads $net] >= 3} {
          continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [$driver getInst] eq [dict get $item buffer]} {
          continue
        }
        lassign [[$driver getInst] getLocation] net_x net_y
        set distance [expr {abs($net_x / double($dbu) - [dict get $item x]) + abs($net_y / double($dbu) - [dict get $item y])}]
        if {$distance > [dict get $item reach]} {
          continue
        }
        set pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
        if {![dict exists $arrivals $pin]} {
          dict set arrivals $pin [dict get [clock_edges [get_pins $pin]] $scene $side]
        }
        set estimate [expr {[dict get $arrivals $pin] + 0.2 * $distance + [dict get $item correction]}]
        set cost [expr {abs($estimate - [dict get $item target]) + 0.1 * $distance}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best $net
          dict set item estimate $estimate
        }
      }
      # A pin with no free tree net in reach looks half as far again next
      # time. A bank at the sparse north end of a pair found none within
      # 100 um in placement T6.
      if {$best eq ""} {
        dict set item reach [expr {1.5 * [dict get $item reach]}]
        lappend untapped $item
        continue
      }
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $best
      if {$beside_tap} {
        place_beside_driver [dict get $item buffer] $best
      }
      dict incr loads $best
      lappend placed $item
    }
    estimate_parasitics -placement
    set arrivals [dict create]
    set pending $untapped
    set worst 0.0
    foreach item $placed {
      set arrival [dict get [clock_edges [get_pins [dict get $item pin]]] $scene $side]
      set error [expr {$arrival - [dict get $item target]}]
      set worst [expr {max($worst, abs($error))}]
      dict set item correction [expr {[dict get $item correction] + $arrival - [dict get $item estimate]}]
      set buffer [dict get $item buffer]
      if {![dict exists $best_taps $buffer] || abs($error) < [lindex [dict get $best_taps $buffer] 0]} {
        dict set best_taps $buffer [list [expr {abs($error)}] [[$buffer findITerm A] getNet]]
      }
      # A pin still off looks half as far again next time, since the tree
      # nets near a sparse column end may all arrive too late for it.
      if {abs($error) > 5.0} {
        dict set item reach [expr {1.5 * [dict get $item reach]}]
        lappend pending $item
      }
    }
    puts [format "cts: retap attempt %d, %d of %d pins within 5 ps of their target, worst %.1f ps off (%s), %d without a tap within %.0f um" \
      $attempt [expr {[llength $placed] + [llength $untapped] - [llength $pending]}] [llength $placed] $worst $scene [llength $untapped] $reach]
  }

  # Go back to the best tap seen for the pins still off
  foreach item $pending {
    set input [[dict get $item buffer] findITerm A]
    if {![dict exists $best_taps [dict get $item buffer]]} {
      error "cts: no tree net within [dict get $item reach] um of [dict get $item pin]"
    }
    set best [lindex [dict get $best_taps [dict get $item buffer]] 1]
    if {[$input getNet] ne $best} {
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $best
      if {$beside_tap} {
        place_beside_driver [dict get $item buffer] $best
      }
    }
  }
  estimate_parasitics -placement

  # Size the buffers of the pins still off
  # Each size from BUFx2 to BUFx12f is tried on every such buffer at once,
  # and each buffer keeps the size that brought its pin nearest the target.
  if {[llength $pending]} {
    set sizes [dict create]
    foreach cell {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {
      foreach item $pending {
        [dict get $item buffer] swapMaster [[ord::get_db] findMaster $cell]
      }
      estimate_parasitics -placement
      foreach item $pending {
        set error [expr {abs([dict get [clock_edges [get_pins [dict get $item pin]]] $scene $side] - [dict get $item target])}]
        if {![dict exists $sizes [dict get $item buffer]] || $error < [lindex [dict get $sizes [dict get $item buffer]] 0]} {
          dict set sizes [dict get $item buffer] [list $error $cell]
        }
      }
    }
    set still {}
    foreach item $pending {
      lassign [dict get $sizes [dict get $item buffer]] error cell
      [dict get $item buffer] swapMaster [[ord::get_db] findMaster $cell]
      if {$error > 5.0} {
        lappend still $item
      }
    }
    estimate_parasitics -placement
    set pending $still
  }
  return $pending
}

# Build the trunk
# The clock enters at the middle of the west edge, and a buffer at each
# column carries it east along the crossing channel to the trunk strip,
# where it splits into one buffer for each pair of engines and the
# crossing to the egress strip. Each column's root hangs on the trunk
# buffer at its own column. The engines' clock pins sit at the middle of
# their west edges. The trunk uses BUFx16f and BUFx24, which the tree
# builder's own list leaves out, so that it never takes a trunk net for
# one of its own.
set port_box [[$block findBTerm core_clk] getBBox]
set port_x [expr {[$port_box xMax] / double($dbu)}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set trunk_cell BUFx16f_ASAP7_75t_L
set net core_clk
set trunk_nets {}
set column_nets {}
for {set index 0} {$index < [llength $columns]} {incr index} {
  set x [expr {$index == 0 ? $port_x + 2.0 : [lindex $columns $index]}]
  set net [add_clock_buffer clock_trunk_[expr {$index + 1}] $trunk_cell $x $port_y $net]
  lappend trunk_nets $net
  set root [add_clock_buffer clock_column_$index $trunk_cell [lindex $columns $index] $port_y $net]
  move_loads [dict get $column_loads $index] $root
  lappend column_nets $root
}
set engine_net $net

# Drive each pair of engines
set pair_nets {}
foreach side {north south} pair [list [lrange $engines 0 1] [lrange $engines 2 3]] {
  set ys {}
  foreach engine $pair {
    set box [[$engine findITerm core_clk] getBBox]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set net [add_clock_buffer clock_engine_$side $trunk_cell $trunk_x [mean_of $ys] $engine_net]
  foreach engine $pair {
    connect_pin $net [$engine getName]/core_clk
  }
  lappend pair_nets $net
}

# Cross to the egress strip
# The wire runs 330 um east over the engines, where only M6 and M7 are
# free, so a BUFx24 drives it and the egress strip's root buffer takes it.
set egress_x [expr {$column_east + 4.0}]
set net [add_clock_buffer clock_cross BUFx24_ASAP7_75t_L $trunk_x $port_y $engine_net]
set east_net [add_clock_buffer clock_east $trunk_cell $egress_x $port_y $net]
move_loads $east_loads $east_net
estimate_parasitics -placement

# Strengthen the clock gates
# Each gate drives a wire to the root of its own branch, which the tree
# builder places at the middle of the gated registers, up to 60 um away.
# An ICGx1 gave 226 ps of slew there at the slow corner, so every gate is
# swapped for the ICGx4 of the same threshold voltage.
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regsub {^ICGx1_} $master ICGx4_ stronger]} {
    $inst swapMaster [[ord::get_db] findMaster $stronger]
    incr gates
  }
}
puts "cts: $gates clock gates made ICGx4"

# Build the column and egress trees
# The trunk's nets with more than one load are skipped, since the tree
# builder would otherwise buffer them again. It builds the trees below
# each column's root and clock_east with the clock gates' branches, and
# balances every branch below the port against the engines' insertion
# delay from the views. No repair follows on clock nets, because repair
# buffers on long clock wires were never balanced.
puts "cts: [stamp] building the tree"
set_cts_config -skip_nets [concat $trunk_nets $pair_nets]
clock_tree_synthesis -sink_clustering_enable \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -macro_clustering_size 10 -macro_clustering_max_diameter 60
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_figures "tree as built"

# Group the tree builder's leaves by tree
# The builder names each buffer after the clock net of its tree, and a
# leaf buffer clkbuf_leaf_N drives registers. A clock gate's branch is a
# tree of its own, so nothing below is moved across a gate.
set leaves [dict create]
set strays [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$inst getName] -> tree]} {
    dict lappend leaves $tree $inst
  } elseif {[regexp {^clkbuf_[0-9]+_[0-9]+_[0-9]+_(.+)$} [$inst getName] -> tree]} {
    foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
      if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        dict lappend strays $tree $iterm
      }
    }
  }
}

# Nets of the ungated west trees
# Only nets behind buffers are kept, since a memory behind a clock gate
# would be gated with its registers. Leaf nets are left out too, because a
# memory's buffer tapped from a BUFx8 leaf came up to 145 ps later than
# the leaf's own arrival promised.
set tree_nets {}
set frontier [lmap name $column_nets {$block findNet $name}]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    if {![string match clkbuf_leaf_* [[[$net getFirstOutput] getInst] getName]]} {
      lappend tree_nets $net
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend next $output
      }
    }
  }
  set frontier $next
}
puts "cts: [llength $tree_nets] nets in the ungated west trees"

# Move registers off the leaves far from their tree's median
# In the sparse corners of a column the builder's last splits still hang
# some leaves on long wires, and a few registers straight on a branch
# buffer, which leaves them up to 110 ps after their tree's median. Tapping
# such a leaf elsewhere helped little, because no net near it gave the
# right arrival. Each such register more than 30 ps from the median, or
# with more than 60 ps of clock slew at the slow corner, moves instead to
# the nearest leaf of the same tree within 40 um that arrives within 10 ps
# of the median, and a leaf takes at most four of them.
set moved 0
set stranded 0
dict for {tree insts} $leaves {
  if {[llength $insts] < 8} {
    continue
  }
  set arrival [dict create]
  foreach inst $insts {
    set loads {}
    foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
      if {[$iterm isInputSignal] && ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads]} {
      set pin [get_pins "[[[lindex $loads 0] getInst] getName]/[[[lindex $loads 0] getMTerm] getName]"]
      dict set arrival $inst [list [dict get [clock_edges $pin] slow max] $loads]
    }
  }
  set median [lindex [lsort -real [lmap inst [dict keys $arrival] {lindex [dict get $arrival $inst] 0}]] [expr {[dict size $arrival] / 2}]]
  set good {}
  dict for {inst record} $arrival {
    if {abs([lindex $record 0] - $median) <= 10.0} {
      lassign [$inst getLocation] x y
      lappend good [list $inst $x $y]
    }
  }
  set taken [dict create]
  set far {}
  dict for {inst record} $arrival {
    lassign $record time loads
    if {abs($time - $median) > 30.0} {
      lappend far {*}$loads
      continue
    }
    foreach iterm $loads {
      if {[get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max_rise] > 60.0} {
        lappend far $iterm
      }
    }
  }
  if {[dict exists $strays $tree]} {
    foreach iterm [dict get $strays $tree] {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {abs([dict get [clock_edges $pin] slow max] - $median) > 30.0 || [get_property $pin slew_max_rise] > 60.0} {
        lappend far $iterm
      }
    }
  }
  foreach iterm $far {
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_distance 40.0
    foreach candidate $good {
      lassign $candidate leaf leaf_x leaf_y
      set distance [expr {(abs($x - $leaf_x) + abs($y - $leaf_y)) / double($dbu)}]
      if {$distance < $best_distance && (![dict exists $taken $leaf] || [dict get $taken $leaf] < 4)} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      incr stranded
      continue
    }
    $iterm disconnect
    $iterm connect [[$best getFirstOutput] getNet]
    dict incr taken $best
    incr moved
  }
}
puts "cts: $moved registers moved to leaves nearer their tree's median, $stranded left where they were"
estimate_parasitics -placement

# Build the timing graph before its arrivals are read
report_worst_slack -max
report_clock_figures "registers moved"

# Balance the trees against the engines and the columns against each other
# The registers that talk to the engines must match the engines' own
# registers, which sit at the pin's arrival plus the view's insertion
# delay. The tree builder balances each column's tree on its own, and in
# trial T8g the ingress column (column 0) came out 66 ps before the pair
# and scheduler columns at SS after global route, which left its port
# registers 47 ps before the mean and the ingress ports 143 ps short of
# setup. So each west column is a branch of its own here, judged by the
# mean of its registers, beside the engines and the egress strip's
# talkers. Whichever branch is early gets a chain of buffers at its root,
# so that its own skew is kept. A BUFx12f is first taken as 17 ps at the
# slow corner, and later passes use what the previous chains measured on
# their own branches. The branches share the trunk, so a chain on one also
# moves the others a little.
set east_talkers {}
dict for {engine registers} $talking {
  foreach pin $registers {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {$x / double($dbu) > $column_east} {
      lappend east_talkers $pin
    }
  }
}
set east_talkers [lsort -unique $east_talkers]
puts "cts: [llength $east_talkers] registers east of the engines talk to the engines"

# Up to 400 register clock pins of each west column with 100 or more,
# spread evenly over its registers. A register counts with the column
# whose x is nearest, gated or not: a sample of the registers straight on
# the column trees left out the gated branches, which in trial T10c made
# column 3 40 ps later than column 0 in the mean of all its registers
# while the samples put it 11 ps earlier.
set column_pins [dict create]
foreach pin [register_clock_pins core_clk] {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set x [expr {$x / double($dbu)}]
  if {$x > $column_east} {
    continue
  }
  set nearest 0
  set best 1e9
  for {set index 0} {$index < [llength $columns]} {incr index} {
    if {abs($x - [lindex $columns $index]) < $best} {
      set best [expr {abs($x - [lindex $columns $index])}]
      set nearest $index
    }
  }
  dict lappend column_pins $nearest $pin
}
set column_samples [dict create]
foreach index [lsort -integer [dict keys $column_pins]] {
  set pins [dict get $column_pins $index]
  if {[llength $pins] < 100} {
    continue
  }
  set step [expr {max(1, [llength $pins] / 400)}]
  set sample {}
  for {set i 0} {$i < [llength $pins]} {incr i $step} {
    lappend sample [lindex $pins $i]
  }
  dict set column_samples $index $sample
}
puts "cts: columns [dict keys $column_samples] balanced by their own registers"

proc engines_late {} {
  global engines engine_insertion
  set times {}
  foreach engine $engines {
    lappend times [expr {[dict get [clock_edges [get_pins [$engine getName]/core_clk]] slow max] + [dict get $engine_insertion slow]}]
  }
  return [mean_of $times]
}
proc branch_times {} {
  global column_samples east_talkers
  set times [dict create engines [engines_late] east [lindex [slow_fast_means $east_talkers] 0]]
  dict for {index sample} $column_samples {
    dict set times column_$index [lindex [slow_fast_means $sample] 0]
  }
  return $times
}

# Put a chain of buffers ahead of each net's share of the given loads
# The chain stands beside the net's driver, since the loads of one net can
# be far apart, as the two engine pair buffers are.
set chain_count 0
proc insert_chain {iterms count} {
  global chain_count block dbu
  set groups [dict create]
  foreach iterm $iterms {
    dict lappend groups [[$iterm getNet] getName] $iterm
  }
  dict for {net_name loads} $groups {
    lassign [[[[$block findNet $net_name] getFirstOutput] getInst] getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      incr chain_count
      set net_name [add_clock_buffer clock_chain_$chain_count BUFx12f_ASAP7_75t_L \
        [expr {$x / double($dbu) + 2.0}] [expr {$y / double($dbu)}] $net_name]
    }
    move_loads $loads $net_name
  }
}
proc root_inputs {branch} {
  global block engines
  if {[regexp {^column_([0-9]+)$} $branch -> index]} {
    return [list [[$block findInst clock_column_$index] findITerm A]]
  }
  switch $branch {
    engines {
      return [lmap engine $engines {$engine findITerm core_clk}]
    }
    east {
      return [list [[$block findInst clock_cross] findITerm A]]
    }
  }
}

# The target is the latest branch of the first pass, and stays fixed: with
# the latest branch taken afresh in each pass, a branch that one buffer
# carried past it raised the target again, and four passes of trial T10c
# moved every branch 20 to 40 ps later. A branch gets a buffer only once
# it is more than 0.6 of a buffer's delay early, so that none overshoots
# by more than 0.4 of one.
set buffer_delay 17.0
set target ""
for {set pass 1} {$pass <= 4} {incr pass} {
  set times [branch_times]
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}[dict values $times]]
  }
  puts "cts: pass $pass, target [format %.1f $target] ps, branches at slow: [join [lmap {branch time} $times {format {%s %.1f} $branch $time}] {, }] ps"
  set counts [dict create]
  dict for {branch time} $times {
    set count [expr {int(floor(($target - $time) / $buffer_delay + 0.4))}]
    if {$count > 0} {
      insert_chain [root_inputs $branch] $count
      dict set counts $branch $count
    }
  }
  if {![dict size $counts]} {
    break
  }
  estimate_parasitics -placement
  set after [branch_times]
  set delays {}
  dict for {branch count} $counts {
    lappend delays [expr {([dict get $after $branch] - [dict get $times $branch]) / $count}]
  }
  set buffer_delay [expr {min(40.0, max(10.0, [mean_of $delays]))}]
}

# Hang the memories on the west trees
# A memory's clock must lead the mean fast-corner clock arrival at the
# registers that launch into it by 25 ps, because its hold (50 ps, 55 with
# the derate) exceeds a local register's fast clock-to-output. A leaf
# driver's arrival does not tell the pin's at 120 um, so each memory gets a
# BUFx4 of its own, tapped from the tree net that gives that lead measured
# at the memory's own pin, and standing beside that net's driver, so that
# the wire to the memory is the buffer's and not the tree's.
set memory_lead 25.0
set items {}
foreach memory $memories {
  set name [$memory getName]
  lassign [slow_fast_means [dict get $launchers $memory]] late early
  lassign [[$memory findITerm clk] getAvgXY] found x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set box [$memory getBBox]
  set side [expr {$x > ([$box xMin] + [$box xMax]) / 2.0 / $dbu ? 3.0 : -3.0}]
  set buffer clock_memory_[llength $items]
  make_instance $buffer BUFx4_ASAP7_75t_L
  place_inst -name $buffer -location [list [expr {$x + $side}] $y] -status PLACED
  set pin_net [[sta::sta_to_db_net [make_net ${buffer}_net]] getName]
  connect_pin $pin_net $buffer/Y
  connect_pin $pin_net $name/clk
  lappend items [dict create buffer [$block findInst $buffer] pin $name/clk \
    target [expr {$early - $memory_lead}] taps $tree_nets correction 12.0]
}
set missed [retap $items fast min 100.0 1]
report_worst_slack -max
foreach item $items {
  puts [format "cts: %s on %s, %.1f ps ahead of its launching registers (fast)" [dict get $item pin] \
    [[[[dict get $item buffer] findITerm A] getNet] getName] \
    [expr {[dict get $item target] + $memory_lead - [dict get [clock_edges [get_pins [dict get $item pin]]] fast min]}]]
}
puts "cts: [llength $missed] memories left more than 5 ps from a 25 ps lead"

# Give port registers far from the mean a tap of their own
# Sign-off holds every register on a port within 47 ps of the mean clock
# arrival at the slow corner. The register moves above leave a few at the
# sparse ends of a column with no leaf near the median (one was 101.7 ps
# off in trial TC10), so each port register still more than 30 ps off gets
# a BUFx2 beside its clock pin, tapped from the ungated tree net that brings
# it to the mean. A register behind a clock gate is only reported.
set ungated [dict create]
foreach net $tree_nets {
  dict set ungated [$net getName] 1
}
set mean [mean_clock_arrival core_clk slow]
set items {}
foreach pin [port_register_pins core_clk] {
  set edges [clock_edges $pin]
  set off [expr {([dict get $edges slow min] + [dict get $edges slow max]) / 2.0 - $mean}]
  if {abs($off) <= 30.0} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set leaf [[[$iterm getNet] getFirstOutput] getInst]
  set leaf_input [$leaf findITerm A]
  if {$leaf_input eq "NULL" || [$leaf_input getNet] eq "NULL" || ![dict exists $ungated [[$leaf_input getNet] getName]]} {
    puts [format "cts: %s is %.1f ps from the mean and not on an ungated leaf, left as it is" [get_full_name $pin] $off]
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set buffer clock_register_[llength $items]
  make_instance $buffer BUFx2_ASAP7_75t_L
  place_inst -name $buffer -location [list [expr {$x / double($dbu) + 1.0}] [expr {$y / double($dbu)}]] -status PLACED
  set pin_net [[sta::sta_to_db_net [make_net ${buffer}_net]] getName]
  connect_pin [[$iterm getNet] getName] $buffer/A
  connect_pin $pin_net $buffer/Y
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  # The leaf is named before the register leaves it: named after, it was
  # the buffer's own net, and trial T10c left a register taken back onto
  # that deleted net without a clock.
  set leaf_name [[$iterm getNet] getName]
  move_loads [list $iterm] $pin_net
  lappend items [dict create buffer [$block findInst $buffer] pin $pin_name \
    target $mean taps $tree_nets correction 12.0 leaf $leaf_name off $off]
  puts [format "cts: %s is %.1f ps from the mean, given %s" [get_full_name $pin] $off $buffer]
}
# Each buffer starts on its register's own leaf, so that a register whose
# retap fails stays clocked.
if {[llength $items]} {
  if {[catch {retap $items slow max 100.0} missed]} {
    puts "cts: retapping the port registers stopped ($missed)"
  }

  # Take back every tap that left its register farther from the mean
  foreach item $items {
    set buffer [dict get $item buffer]
    set pin [get_pins [dict get $item pin]]
    set edges [clock_edges $pin]
    set off [expr {([dict get $edges slow min] + [dict get $edges slow max]) / 2.0 - $mean}]
    if {abs($off) < abs([dict get $item off])} {
      puts [format "cts: %s now %.1f ps from the mean" [dict get $item pin] $off]
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set leaf [dict get $item leaf]
    set buffer_net [[[$buffer findITerm Y] getNet] getName]
    move_loads [list $iterm] $leaf
    disconnect_pin $leaf [$buffer getName]/A
    delete_instance [$buffer getName]
    delete_net $buffer_net
    puts [format "cts: %s back on its leaf, since its own tap gave %.1f ps" [dict get $item pin] $off]
  }
}

# Every register clock pin must still be clocked
set unclocked {}
foreach pin [concat [register_clock_pins core_clk] [register_clock_pins egress_clk]] {
  if {![dict exists [clock_edges $pin] slow max]} {
    lappend unclocked [get_full_name $pin]
  }
}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] eq "NULL"} {
    lappend unclocked [$inst getName]/CLK
  }
}
if {[llength $unclocked]} {
  error "cts: [llength $unclocked] register clock pins without a clock: [lrange $unclocked 0 9]"
}

# Save the tree before repair, for diagnosis
puts "cts: [stamp] writing $stage_dir/4_cts_tree.odb"
write_db "$stage_dir/4_cts_tree.odb"

# Time against the built tree
# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks when it is read, so the constraints are read again
# once the tree exists and its wires are estimated.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc
report_slack cts "before repair"
report_clock_figures "before repair"

# Repair setup, then hold
# Hold is repaired with a 5 ps margin. The platform bars the HB delay cells
# with the other xp cells, which leaves only buffers of 15 ps or less, so
# the delay cells are allowed for hold repair alone.
set cells_before [llength [$block getInsts]]
puts "cts: [stamp] repairing setup"
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10
set cells_setup [llength [$block getInsts]]
puts "cts: [stamp] repairing hold"
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 5 -max_buffer_percent 20
# Endpoints that hold repair left short get a delay cell on one branch of
# their path (flow/scripts/hold_branch.tcl)
source $::env(IDWT_ROOT)/flow/scripts/hold_branch.tcl
lassign [repair_hold_branches 5.0] branch_cells branch_left
puts "cts: [stamp] $branch_cells branch hold cells, $branch_left endpoints left under the margin"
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
report_clock_figures "after repair"
set summary [open $reports/4_cts_summary.txt w]
foreach channel [list stdout $summary] {
  puts $channel "ijiraq_idwt after the clock tree (engine views from $engine_views)"
  foreach scene {slow fast} {
    puts $channel [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $scene {*}[scene_slack $scene]]
  }
  puts $channel "cells [llength [$block getInsts]], hold buffers $hold_buffers"
}
close $summary
