# Balance of the top's clock branches on the global route's parasitics
#
# The tree stage balances the west columns, the egress strip and the
# engines on placement's wire estimate (M5 resistance for clock wires).
# The global route then gives the column trees in the pair channels longer
# and more resistive wires than the ingress column's, which runs in the open
# strip along the west edge: in trial T8g the ingress column's registers
# came 66 ps before the pair and scheduler columns' at SS, its port
# registers 47 ps before the mean, and the ingress ports missed setup by up
# to 143.5 ps. This step measures the same branches on the routed estimate
# and puts BUFx12f chains at the roots of the early ones, as the tree stage
# does, before the port budgets' reference register is picked and before
# repair. Sourced by top_route.tcl, whose session has the design, the
# global route and top_clock_figures.tcl's procedures.

# Place a clock buffer beside a point and drive a new net from it
# make_net appends a number to the name it is given, so the net's own name
# is returned.
proc balance_buffer {name x y input} {
  make_instance $name BUFx12f_ASAP7_75t_L
  place_inst -name $name -location [list $x $y] -status PLACED
  set output [[sta::sta_to_db_net [make_net ${name}_net]] getName]
  connect_pin $input $name/A
  connect_pin $output $name/Y
  return $output
}

# Branches and their registers
# A register counts with the column root (clock_column_N) nearest it in x,
# or with the egress strip east of the engines. A branch with fewer than
# 100 registers is left as it is, and at most 400 of a branch's registers,
# spread over its list, are measured.
proc balance_branches {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set roots {}
  set engines {}
  set east_edge 0.0
  foreach inst [$block getInsts] {
    if {[regexp {^clock_column_([0-9]+)$} [$inst getName] -> index]} {
      lassign [$inst getLocation] x y
      lappend roots [list $index [expr {$x / double($dbu)}]]
    } elseif {[[$inst getMaster] getName] eq "idwt_engine"} {
      lappend engines $inst
      set east_edge [expr {max($east_edge, [[$inst getBBox] xMax] / double($dbu))}]
    }
  }
  set groups [dict create]
  foreach pin [register_clock_pins core_clk] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set x [expr {$x / double($dbu)}]
    if {$x > $east_edge} {
      dict lappend groups east $pin
      continue
    }
    set best 1e9
    foreach root $roots {
      if {abs($x - [lindex $root 1]) < $best} {
        set best [expr {abs($x - [lindex $root 1])}]
        set group column_[lindex $root 0]
      }
    }
    dict lappend groups $group $pin
  }
  set branches [dict create]
  dict for {group pins} $groups {
    if {[llength $pins] < 100} {
      continue
    }
    set step [expr {max(1, [llength $pins] / 400)}]
    set sample {}
    for {set i 0} {$i < [llength $pins]} {incr i $step} {
      lappend sample [lindex $pins $i]
    }
    dict set branches $group $sample
  }
  dict set branches engines $engines
  return $branches
}

# Late arrival at SS and early arrival at FF of each branch, in ps
# The engines' registers sit at their pin's arrival plus the view's
# insertion delay.
proc branch_arrivals {branches insertion} {
  set times [dict create]
  dict for {branch members} $branches {
    if {$branch eq "engines"} {
      set late {}
      set early {}
      foreach engine $members {
        set edges [clock_edges [get_pins [$engine getName]/core_clk]]
        lappend late [expr {[dict get $edges slow max] + [dict get $insertion slow]}]
        lappend early [expr {[dict get $edges fast min] + [dict get $insertion fast]}]
      }
      dict set times $branch [list [mean_of $late] [mean_of $early]]
    } else {
      dict set times $branch [slow_fast_means $members]
    }
  }
  return $times
}

# The clock inputs at a branch's root
proc branch_roots {branch branches} {
  set block [ord::get_db_block]
  if {[regexp {^column_([0-9]+)$} $branch -> index]} {
    return [list [[$block findInst clock_column_$index] findITerm A]]
  }
  if {$branch eq "east"} {
    return [list [[$block findInst clock_cross] findITerm A]]
  }
  return [lmap engine [dict get $branches engines] {$engine findITerm core_clk}]
}

# Put a chain of count buffers ahead of each net's share of the given
# inputs, beside the net's driver, and check that every input moved.
proc balance_chain {iterms count} {
  global balance_count
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups [dict create]
  foreach iterm $iterms {
    dict lappend groups [[$iterm getNet] getName] $iterm
  }
  dict for {net_name loads} $groups {
    lassign [[[[$block findNet $net_name] getFirstOutput] getInst] getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      incr balance_count
      set net_name [balance_buffer clock_balance_$balance_count \
        [expr {$x / double($dbu) + 2.0}] [expr {$y / double($dbu)}] $net_name]
    }
    foreach iterm $loads {
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      disconnect_pin [[$iterm getNet] getName] $pin
      connect_pin $net_name $pin
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
        error "balance: $pin did not move to $net_name"
      }
    }
  }
}

# Balance the branches against the latest one
# The egress strip does not set the target: its clock crosses the engine
# column on one 330 um wire, which the global route put on M4 in the
# channel between the middle engines, and it came 123 ps later there than
# in the tree stage's estimate (trial T10b); balancing the west columns and
# the engines up to it moved every register 70 to 120 ps later (T10g2).
# The strip's registers talk only to the engines and through the egress
# FIFO's bounded crossing, so it is left late and the rest is balanced
# among itself; the strip still gets buffers if it is early.
# The target is the latest other branch at SS in the first pass and stays fixed,
# and a branch gets a buffer only once it is more than 0.6 of a buffer's
# delay early, as in the tree stage. A buffer is first taken as 20 ps (what
# the tree stage's chains measured in trial T10c); later passes use what
# the chains measured. Each pass legalizes the new buffers, routes their
# nets and estimates the parasitics again.
set balance_count 0
proc balance_clock_branches {insertion} {
  set branches [balance_branches]
  set buffer_delay 20.0
  set target ""
  for {set pass 1} {$pass <= 3} {incr pass} {
    set times [branch_arrivals $branches $insertion]
    if {$target eq ""} {
      set target [tcl::mathfunc::max {*}[lmap {branch time} [dict remove $times east] {lindex $time 0}]]
    }
    puts "balance: pass $pass, target [format %.1f $target] ps at SS; SS late / FF early: [join [lmap {branch time} $times {format {%s %.1f / %.1f} $branch {*}$time}] {, }] ps"
    set counts [dict create]
    global_route -start_incremental
    dict for {branch time} $times {
      set count [expr {int(floor(($target - [lindex $time 0]) / $buffer_delay + 0.4))}]
      if {$count > 0} {
        balance_chain [branch_roots $branch $branches] $count
        dict set counts $branch $count
      }
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    if {![dict size $counts]} {
      break
    }
    set after [branch_arrivals $branches $insertion]
    set delays {}
    dict for {branch count} $counts {
      lappend delays [expr {([lindex [dict get $after $branch] 0] - [lindex [dict get $times $branch] 0]) / $count}]
    }
    set buffer_delay [expr {min(40.0, max(10.0, [mean_of $delays]))}]
    puts "balance: pass $pass, [join [lmap {branch count} $counts {format {%s +%d} $branch $count}] {, }] buffers, [format %.1f $buffer_delay] ps a buffer"
  }
}
