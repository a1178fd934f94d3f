# Hold buffers trimmed on failing setup paths
#
# Hold repair after the tree runs while the tree's skew is still that of the
# placement estimate, and its delay cells stay when global route moves the
# clocks: in trial T10g2 the input ports into the ingress registers missed
# setup by up to 91.8 ps, each through one HB4 of 140 to 168 ps at SS that
# hold at FF no longer needed in full. Setup repair cannot take them out,
# since the HB cells are barred outside hold repair and buffer removal is
# off. This step swaps each HB cell on a path that misses setup at SS for
# the smallest of HB1 to HB4 and BUFx2 that keeps hold at every corner at
# least the margin on the cell's output, smallest first; a cell that no
# smaller one serves is left as it is.

proc hold_cell_delay_order {} {
  return {BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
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
  set order [hold_cell_delay_order]
  set cells [failing_hold_cells 5000]
  set swapped 0
  set kept 0
  dict for {name master} $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "hold_trim: $name not in the database"
    }
    set index [lsearch $order $master]
    if {$index < 0} {
      # Another flavour of HB cell: try the list from the start
      set index [llength $order]
    }
    set done 0
    for {set i 0} {$i < $index && !$done} {incr i} {
      $inst swapMaster [$db findMaster [lindex $order $i]]
      if {[output_hold_slack $name] >= $margin} {
        set done 1
        incr swapped
      }
    }
    if {!$done} {
      $inst swapMaster [$db findMaster $master]
      incr kept
    }
  }
  puts "hold_trim: pass $pass, [dict size $cells] HB cells on failing setup paths, $swapped made smaller, $kept kept"
  return $swapped
}
