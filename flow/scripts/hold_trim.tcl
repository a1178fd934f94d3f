# Hold buffers trimmed on failing setup paths
#
# Hold repair after the tree runs while the tree's skew is still that of the
# placement estimate, and its delay cells stay when global route moves the
# clocks: in trial T10g2 the input ports into the ingress registers missed
# setup by up to 91.8 ps, each through one HB4 of 140 to 168 ps at SS that
# hold at FF no longer needed in full. Setup repair cannot take them out,
# since the HB cells are barred outside hold repair and buffer removal is
# off. This step gives each HB cell on a path that misses setup at SS the
# cell of BUFx2 and HB1 to HB4, in any threshold voltage, that leaves its
# output the most setup slack while keeping hold at every corner at least
# the margin there.
#
# A swap inside the session leaves the cell's nets with slightly different
# parasitics from the global route's (a swap and its reversal moved one
# output's hold by 1.4 ps and setup by 5 ps in a probe on trial S3), so
# the stage runs the trim again after its estimate is renewed. A step that
# moved a kept cell's failing loads to a new cell of their own was tried
# and dropped: the new nets carry no parasitics until routed, so the step
# chose on readings that were wrong (setup TNS read -339 ps in the session
# and -464 ps once the change was routed, against -421 ps before it).

# The cells a hold cell may become: BUFx2 and HB1 to HB4 in each threshold
# voltage. The threshold matters more than the size: on the ingress port
# paths of trial S1 an HB4 of regular threshold kept 31.4 ps of hold at FF
# and missed setup at SS by 17.0 ps, while the super-low-threshold HB4 kept
# 18.7 ps and met setup by 16.7 ps, since its delay falls less from SS to
# FF.
proc hold_cell_candidates {} {
  set cells {}
  foreach cell {BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
    foreach vt {L R SL} {
      lappend cells ${cell}_ASAP7_75t_$vt
    }
  }
  return $cells
}

# Put the candidate on an instance that leaves its output the most setup
# slack while its hold slack keeps the margin; the instance keeps its cell
# if none does. Returns the cell chosen, or "" when it kept its own.
proc choose_hold_cell {inst margin} {
  set db [ord::get_db]
  set name [$inst getName]
  set own [[$inst getMaster] getName]
  set best ""
  set best_setup -1e9
  foreach cell [hold_cell_candidates] {
    $inst swapMaster [$db findMaster $cell]
    set pin [get_pins $name/Y]
    if {[get_property $pin slack_min] >= $margin && [get_property $pin slack_max] > $best_setup} {
      set best $cell
      set best_setup [get_property $pin slack_max]
    }
  }
  if {$best eq "" || $best eq $own} {
    $inst swapMaster [$db findMaster $own]
    return ""
  }
  $inst swapMaster [$db findMaster $best]
  return $best
}

# Instances of HB cells on the worst path to each endpoint that misses setup
proc failing_hold_cells {limit} {
  set cells [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inst [get_cells -quiet -of_objects $pin]
      if {![llength $inst]} {
        continue
      }
      set master [get_property $inst ref_name]
      if {[string match HB*xp67_ASAP7_75t_* $master]} {
        dict set cells [get_full_name $inst] $master
      }
    }
  }
  return $cells
}

# Smallest hold slack at any corner on an instance's output, in ps
# The property is in the session's time unit, which the slow Liberty read
# first makes ps.
proc output_hold_slack {name} {
  return [get_property [get_pins $name/Y] slack_min]
}

# Each pass takes the HB cells on the paths that fail then, so that a path
# which fails only once others are mended is trimmed in a later pass: in
# trial T11g2 one pass left an HB4 on the worst path, whose output kept
# 6.1 ps of hold as a BUFx2. Passes stop when one swaps nothing.
proc trim_hold_buffers {margin} {
  set total 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set swapped [trim_hold_pass $margin $pass]
    incr total $swapped
    if {!$swapped} {
      break
    }
  }
  return $total
}

proc trim_hold_pass {margin pass} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set cells [failing_hold_cells 5000]
  set swapped 0
  set kept 0
  dict for {name master} $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "hold_trim: $name not in the database"
    }
    if {[choose_hold_cell $inst $margin] ne ""} {
      incr swapped
    } else {
      incr kept
    }
  }
  puts "hold_trim: pass $pass, [dict size $cells] HB cells on failing setup paths, $swapped changed, $kept kept"
  return $swapped
}
