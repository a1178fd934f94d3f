# Clock tree figures of the top

# Clock pins of the registers on a clock, without clock gates and blocks
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_name [[$pin instance] cell]]
    if {![string match ICG* $cell] && ![string match fakeram* $cell] && $cell ne "idwt_engine"} {
      lappend pins $pin
    }
  }
  return $pins
}

# Early and late arrival of the rising clock edge at a pin, by scene, in ps
# A vertex's path iterator reads whatever the last timing update left, so
# the update is forced first: after a netlist edit it returned no paths.
proc clock_edges {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set edges [dict create]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> scene]} {
        continue
      }
      set time [expr {[$path arrival] * 1e12}]
      if {[dict exists $edges $scene $side]} {
        set time [expr {$side eq "max" ? max($time, [dict get $edges $scene $side]) : min($time, [dict get $edges $scene $side])}]
      }
      dict set edges $scene $side $time
    }
    $paths finish
  }
  return $edges
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc spread_of {values} {
  set mean [mean_of $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + ($value - $mean) ** 2}]
  }
  set sorted [lsort -real $values]
  return [format "min %.1f, max %.1f, mean %.1f, std %.1f" [lindex $sorted 0] [lindex $sorted end] $mean \
    [expr {sqrt($sum / [llength $values])}]]
}

# Mean late arrival at the slow corner and early arrival at the fast corner
proc slow_fast_means {pins} {
  set late {}
  set early {}
  foreach pin $pins {
    set edges [clock_edges $pin]
    lappend late [dict get $edges slow max]
    lappend early [dict get $edges fast min]
  }
  return [list [mean_of $late] [mean_of $early]]
}

# Clock insertion delay that a Liberty view gives its clock pin
proc view_insertion {file} {
  set view [open $file]
  set text [read $view]
  close $view
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> insertion]} {
    error "no max_clock_tree_path in $file"
  }
  return $insertion
}

# Registers that sit on the ports of the block, through logic only
# The scan enable, test mode and resets are static or asynchronous and are
# left out, since their fanout reaches every register.
proc port_register_pins {clock} {
  set loads {}
  set drivers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in {core_clk egress_clk scan_en test_mode core_rst_n egress_rst_n}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins $name]
      } elseif {[$iterm isOutputSignal]} {
        lappend drivers [get_pins $name]
      }
    }
  }
  set cells [concat \
    [get_fanout -from $loads -endpoints_only -flat -only_cells] \
    [get_fanin -to $drivers -startpoints_only -flat -only_cells]]
  set pins {}
  foreach pin [register_clock_pins $clock] {
    set owner([get_full_name [$pin instance]]) $pin
  }
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[info exists owner($name)]} {
      lappend pins $owner($name)
      unset owner($name)
    }
  }
  return $pins
}

# Instances on a clock's network, from its port through buffers, inverters
# and clock gates
proc clock_network_cells {port} {
  set cells {}
  set frontier [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|ICG|HB)} $master]} {
          continue
        }
        lappend cells $inst
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
    set frontier $next
  }
  return $cells
}

# Columns and port registers against the mean
# Used by the tree stage through report_clock_figures, and by global route
# on its own, where the tree stage's lists do not exist.
proc report_column_figures {label} {
  # Columns against each other
  # Each register counts with the column root (clock_column_N) nearest it
  # in x, and those east of the engines with the egress strip.
  set roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_column_([0-9]+)$} [$inst getName] -> index]} {
      lassign [$inst getLocation] x y
      lappend roots [list $index [expr {$x / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
    }
  }
  if {[llength $roots]} {
    set east_edge 0.0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq "idwt_engine"} {
        set east_edge [expr {max($east_edge, [[$inst getBBox] xMax] / double([[ord::get_db_block] getDbUnitsPerMicron]))}]
      }
    }
    set groups [dict create]
    foreach pin [register_clock_pins core_clk] {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set x [expr {$x / double([[ord::get_db_block] getDbUnitsPerMicron])}]
      if {$x > $east_edge} {
        set group east
      } else {
        set best 1e9
        foreach root $roots {
          if {abs($x - [lindex $root 1]) < $best} {
            set best [expr {abs($x - [lindex $root 1])}]
            set group column_[lindex $root 0]
          }
        }
      }
      set edges [clock_edges $pin]
      dict lappend groups $group [list [expr {([dict get $edges slow min] + [dict get $edges slow max]) / 2.0}] \
        [expr {([dict get $edges fast min] + [dict get $edges fast max]) / 2.0}]]
    }
    foreach group [lsort [dict keys $groups]] {
      set items [dict get $groups $group]
      puts [format "clocks: %s, %s, %d registers, midway arrival at slow %s, at fast %s ps" $label $group [llength $items] \
        [spread_of [lmap item $items {lindex $item 0}]] [spread_of [lmap item $items {lindex $item 1}]]]
    }
  }

  # Port registers against the mean at each corner
  # Sign-off holds them within 47 ps of the mean at every corner.
  set port_pins [port_register_pins core_clk]
  foreach scene {slow fast} {
    set mean [mean_clock_arrival core_clk $scene]
    set worst {0.0 none}
    set count 0
    foreach pin $port_pins {
      set edges [clock_edges $pin]
      set off [expr {([dict get $edges $scene min] + [dict get $edges $scene max]) / 2.0 - $mean}]
      if {abs($off) > abs([lindex $worst 0])} {
        set worst [list $off [get_full_name $pin]]
      }
      incr count
    }
    puts [format "clocks: %s, %d core_clk port registers, worst %.1f ps from the mean of %.1f ps at %s (%s)" \
      $label $count [lindex $worst 0] $mean [lindex $worst 1] $scene]
  }
}

# Print the figures that judge a tree
# The engines' registers sit at the pin's arrival plus the insertion delay of
# the view, which the top's registers on the engines' ports should match at
# both corners. A memory's lead is the mean fast-corner arrival at the
# registers that launch into it less the arrival at its own clock pin.
proc report_clock_figures {label} {
  global talking launchers engine_insertion

  foreach clock {core_clk egress_clk} {
    set late {}
    set early {}
    set slews {}
    foreach pin [register_clock_pins $clock] {
      set edges [clock_edges $pin]
      lappend late [dict get $edges slow max]
      lappend early [dict get $edges fast min]
      lappend slews [list [get_property $pin slew_max_rise] [get_full_name $pin]]
    }
    puts "clocks: $label, $clock, [llength $late] registers, late at slow [spread_of $late] ps"
    puts "clocks: $label, $clock, early at fast [spread_of $early] ps"
    set slews [lsort -real -decreasing -index 0 $slews]
    set over 0
    foreach item $slews {
      if {[lindex $item 0] > 60.0} {
        incr over
      }
    }
    puts [format "clocks: %s, %s, worst register clock slew %.1f ps at %s (slow), %d pins over 60 ps" \
      $label $clock {*}[lindex $slews 0] $over]
  }

  report_column_figures $label

  # Engines against the registers that talk to them
  dict for {engine registers} $talking {
    set name [$engine getName]
    set edges [clock_edges [get_pins $name/core_clk]]
    lassign [slow_fast_means $registers] late early
    puts [format "clocks: %s, %s registers at %.1f ps slow and %.1f ps fast, its %d registers on the top at %.1f and %.1f, later by %.1f and %.1f" \
      $label $name \
      [expr {[dict get $edges slow max] + [dict get $engine_insertion slow]}] \
      [expr {[dict get $edges fast min] + [dict get $engine_insertion fast]}] \
      [llength $registers] $late $early \
      [expr {$late - [dict get $edges slow max] - [dict get $engine_insertion slow]}] \
      [expr {$early - [dict get $edges fast min] - [dict get $engine_insertion fast]}]]
  }

  # Worst slack on the engines' functional ports, scan left out
  set inputs {}
  set outputs {}
  foreach engine [dict keys $talking] {
    foreach pin [get_pins [$engine getName]/*] {
      if {[regexp {^(core_clk|scan_|test_mode)} [get_property $pin lib_pin_name]]} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } else {
        lappend outputs $pin
      }
    }
  }
  set slacks {}
  foreach {scene delay} {slow max fast min} {
    foreach option {-to -through} pins [list $inputs $outputs] {
      set path [find_timing_paths $option $pins -path_delay $delay -scenes $scene -group_path_count 1]
      lappend slacks [expr {[llength $path] ? [get_property [lindex $path 0] slack] : 0.0}]
    }
  }
  puts [format "clocks: %s, engine ports' worst setup (slow) %.1f ps in, %.1f ps out, hold (fast) %.1f ps in, %.1f ps out" \
    $label {*}$slacks]

  # Memories against the registers that launch into them
  set leads {}
  dict for {memory registers} $launchers {
    set pin [get_pins [$memory getName]/clk]
    set edges [clock_edges $pin]
    if {![dict exists $edges fast min]} {
      continue
    }
    lassign [slow_fast_means $registers] late early
    set lead [expr {$early - [dict get $edges fast min]}]
    lappend leads $lead
    puts [format "clocks: %s, %s %.1f ps ahead of its launching registers (fast), %.1f (slow)" \
      $label [$memory getName] $lead [expr {$late - [dict get $edges slow max]}]]
  }
  if {[llength $leads]} {
    puts "clocks: $label, memory leads [spread_of $leads] ps (fast)"
  }

  # Cells on the clock networks that the tree did not place
  set foreign {}
  foreach port {core_clk egress_clk} {
    foreach inst [clock_network_cells $port] {
      if {![regexp {(^|/)(clkbuf_|clkload|delaybuf_|clone_|clock_)|u_icg$} [$inst getName]]} {
        lappend foreign [$inst getName]
      }
    }
  }
  puts "clocks: $label, [llength $foreign] repair cells on clock nets [lrange $foreign 0 9]"

  foreach scene {slow fast} {
    puts [format "clocks: %s, %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label $scene {*}[scene_slack $scene]]
  }
}
