# Hold cells on one branch of a shared net
#
# repair_timing -hold buffers a failing path at a driver, so its delay cell
# delays every load of that net. At the ingress ports each input buffer's
# net feeds short paths that need hold (accepted, the beat register) and
# the beat_valid and ready registers, whose paths from the same pin are
# setup-critical. Hold repair then either stops with RSZ-0064 and leaves
# the short paths short (trials P1 and G2, -30 to -37 ps at FF after the
# tree) or pads the shared net and costs the setup-critical loads their
# setup (T13g, beat_valid at -27.8 ps).
#
# This step takes each endpoint that still misses hold after repair. On the
# worst hold path to it, it picks the cell input pin whose setup slack is
# largest, and puts a delay cell between that pin and its net, so that only
# the paths through that pin are delayed. The cell is the one of BUFx2 and
# HB1 to HB4, in each threshold voltage, that brings the endpoint's hold to
# the margin with the most setup slack left at that pin. If none reaches the
# margin, the one with the most hold that keeps setup at the pin stays, and
# a later round may add another; if none keeps setup, the cell is removed
# and the endpoint is left as it was.
#
# The hold and setup slacks are read on the session's parasitics, so the
# step belongs where new nets get an estimate at once (placement
# parasitics, in the tree stage).

source $::env(IDWT_ROOT)/flow/scripts/hold_trim.tcl

# The input pin on a path that leaves the most setup slack, as a pin and
# its slack in ps, or an empty list
proc branch_pin {path} {
  set best {}
  set best_slack -1e9
  set block [ord::get_db_block]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    # Ports are no cell pins, and a port keeps its own buffer next to it
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getBTerms]]} {
      continue
    }
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack > $best_slack} {
      set best $pin
      set best_slack $slack
    }
  }
  if {$best eq ""} {
    return {}
  }
  return [list $best $best_slack]
}

proc repair_hold_branches {margin} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  set left 0
  for {set round 1} {$round <= 3} {incr round} {
    # A path object goes stale once the netlist changes, so the endpoints
    # are named first and each one's path is found again when its turn
    # comes.
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max $margin] {
      lappend endpoints [get_full_name [get_property $path endpoint]]
    }
    set round_added 0
    set round_left 0
    foreach endpoint_name $endpoints {
      set endpoint [get_pins -quiet $endpoint_name]
      if {![llength $endpoint]} {
        set endpoint [get_ports $endpoint_name]
      }
      if {[get_property $endpoint slack_min] >= $margin} {
        continue
      }
      set path [lindex [find_timing_paths -path_delay min -to $endpoint -endpoint_path_count 1] 0]
      set choice [branch_pin $path]
      if {![llength $choice]} {
        incr round_left
        continue
      }
      lassign $choice pin pin_setup
      if {$pin_setup <= 0} {
        incr round_left
        continue
      }
      set pin_name [get_full_name $pin]
      set net [get_nets -of_objects $pin]
      set iterm [$block findITerm $pin_name]
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      # The new cell is found as the pin's driver: with a single load pin,
      # insert_buffer ignores -net (RSZ-0069) and names the cell itself.
      set before [[$iterm getNet] getName]
      insert_buffer -net [get_full_name $net] -load_pins [list $pin_name] \
        -buffer_cell HB1xp67_ASAP7_75t_L -location [list $x $y] \
        -buffer_name hold_branch$added -net_name hold_branch_net$added
      set inst NULL
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set inst [$other getInst]
        }
      }
      if {[[$iterm getNet] getName] eq $before || $inst eq "NULL" ||
          [[$inst getMaster] getName] ne "HB1xp67_ASAP7_75t_L"} {
        error "hold_branch: no delay cell was inserted at $pin_name"
      }
      set name [$inst getName]
      # Choose the cell: the endpoint's hold at the margin with the most
      # setup at the pin, else the most hold with setup kept at the pin
      set met ""
      set met_setup -1e9
      set partial ""
      set partial_hold -1e9
      foreach cell [hold_cell_candidates] {
        $inst swapMaster [$db findMaster $cell]
        set hold [get_property $endpoint slack_min]
        set setup [get_property [get_pins $pin_name] slack_max]
        if {$setup < 0} {
          continue
        }
        if {$hold >= $margin && $setup > $met_setup} {
          set met $cell
          set met_setup $setup
        }
        if {$hold > $partial_hold} {
          set partial $cell
          set partial_hold $hold
        }
      }
      if {$met ne ""} {
        $inst swapMaster [$db findMaster $met]
      } elseif {$partial ne ""} {
        $inst swapMaster [$db findMaster $partial]
        incr round_left
      } else {
        remove_buffers $name
        if {[$block findInst $name] ne "NULL"} {
          error "hold_branch: $name could not be removed"
        }
        incr round_left
        continue
      }
      incr added
      incr round_added
    }
    puts "hold_branch: round $round, [llength $endpoints] endpoints under the margin,\
      $round_added branch cells added, $round_left endpoints not met"
    set left $round_left
    if {!$round_added} {
      break
    }
  }
  return [list $added $left]
}
