# Floorplan helpers

proc micron {value} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {round($value * $dbu)}]
}

# Port names of a scalar or a bus, most significant bit first
proc ports {name {high ""} {low ""}} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> base bit] || $base ne $name} {
      continue
    }
    if {$high ne "" && ($bit > $high || $bit < $low)} {
      continue
    }
    lappend bits $bit
  }
  if {![llength $bits]} {
    error "no port $name"
  }
  set names {}
  foreach bit [lsort -integer -decreasing $bits] {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Spread pins evenly along one edge, from one coordinate to another, on the
# layer's tracks
proc place_edge_pins {names edge layer from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  if {$edge in {west east}} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]
  set count [llength $names]
  set width [expr {[$tech_layer getWidth] / double($dbu)}]
  set length 0.192
  for {set index 0} {$index < $count} {incr index} {
    if {$count == 1} {
      set position $from
    } else {
      set position [expr {$from + ($to - $from) * $index / double($count - 1)}]
    }
    set track [expr {round((round($position * $dbu) - $origin) / double($step))}]
    set position [expr {($origin + $track * $step) / double($dbu)}]
    switch $edge {
      west {
        set location [list [expr {[$die xMin] / double($dbu)}] $position]
        set size [list $length $width]
      }
      east {
        set location [list [expr {[$die xMax] / double($dbu)}] $position]
        set size [list $length $width]
      }
      north {
        set location [list $position [expr {[$die yMax] / double($dbu)}]]
        set size [list $width $length]
      }
      south {
        set location [list $position [expr {[$die yMin] / double($dbu)}]]
        set size [list $width $length]
      }
    }
    place_pin -pin_name [lindex $names $index] -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
  }
}

# Instances of a master, in order of the first number in their names
proc numbered_instances {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set name [$inst getName]
    if {![regexp {([0-9]+)} $name -> number]} {
      set number 0
    }
    lappend found [list [scan $number %d] $name]
  }
  set names {}
  foreach entry [lsort -integer -index 0 [lsort -index 1 $found]] {
    lappend names [lindex $entry 1]
  }
  return $names
}

# Line memories as {state rows} pairs, one per component
proc memory_pairs {master_name} {
  set names [numbered_instances $master_name]
  if {[llength $names] != 6} {
    error "expected six $master_name, found [llength $names]"
  }
  set pairs {}
  foreach {first second} $names {
    if {[string match -nocase *state* $second]} {
      lappend pairs [list $second $first]
    } else {
      lappend pairs [list $first $second]
    }
  }
  return $pairs
}

# Areas in um2 of the logic, of the scan allowance and of the macros, and
# the flop count. Scan replaces each DFFHQNxN by SDFHxN later, so its extra
# area is counted now and the core does not have to grow after scan insertion.
proc measure_logic {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set logic 0.0
  set scan 0.0
  set macros 0.0
  set flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
      continue
    }
    set logic [expr {$logic + $area}]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
      set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
      set scan [expr {$scan + double([$twin getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      incr flops
    }
  }
  puts [format "floorplan: logic %.1f um2, scan allowance %.1f um2 on %d flops, macros %.1f um2" $logic $scan $flops $macros]
  return [list $logic $scan $macros $flops]
}

# Snap a coordinate in um down to a multiple of a step
proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# Whether an instance sits under a top-level instance matching a pattern
proc under {inst patterns} {
  set top [lindex [split [$inst getName] /] 0]
  foreach pattern $patterns {
    if {[string match $pattern $top]} {
      return 1
    }
  }
  return 0
}

# Area in um2 of the cells under the matching top-level instances
proc module_area {patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [under $inst $patterns]} {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}
