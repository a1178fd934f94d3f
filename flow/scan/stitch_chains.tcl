# Scan chain stitching

# Trace a net back through buffers, inverters and clock gates to the port or
# register that drives it. Returns {port NAME}, {inst INST} or {}.
proc scan_trace_driver {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list inst $inst]
    }
  }
  return {}
}

# Find the clock port of a register, or "" where it cannot be traced
proc scan_clock_of {inst} {
  set root [scan_trace_driver [[$inst findITerm CLK] getNet]]
  if {[lindex $root 0] eq "port"} {
    return [lindex $root 1]
  }
  return ""
}

# Remove the tie cells and buffers that hold a port's net constant, once the
# port has left it. Refuses a net that logic drives.
proc scan_remove_tie {net} {
  while {$net ne "NULL"} {
    if {[$net getBTermCount] || [$net getITermCount] > 1} {
      return
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^TIE(HI|LO)} $master]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      return
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      error "scan: [$net getName] is driven by [$inst getName] ($master), not by a tie"
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# Stitch the chains
# The body runs as a procedure, so that none of its variables leak into the
# flow script that sources it.
proc scan_stitch_chains {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  puts "scan: stitching chains in [$block getName]"

  # Read the settings
  # scan_chains gives, for each clock port, the scan_in and scan_out bits of
  # its chains, listed from west to east. The flow may set the settings as
  # globals before it sources the script.
  if {[info exists ::scan_chains]} {
    set chain_map $::scan_chains
  } elseif {[$block getName] eq "ijiraq_idwt"} {
    set chain_map {core_clk {16 17 18} egress_clk {19}}
  } else {
    set chain_map {core_clk {0 1 2 3}}
  }
  set in_bus scan_in
  if {[info exists ::scan_in_port]} {
    set in_bus $::scan_in_port
  }
  set out_bus scan_out
  if {[info exists ::scan_out_port]} {
    set out_bus $::scan_out_port
  }
  set chain_file scan_chains.txt
  if {[info exists ::scan_chain_file]} {
    set chain_file $::scan_chain_file
  }

  # Collect the scan flops by clock
  set flops {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDFHx} [[$inst getMaster] getName]]} {
      continue
    }
    if {![$inst isPlaced]} {
      error "scan: [$inst getName] is not placed, stitch after global placement"
    }
    set clock [scan_clock_of $inst]
    if {![dict exists $chain_map $clock]} {
      error "scan: [$inst getName] has clock '$clock', which has no chains"
    }
    set box [$inst getBBox]
    dict lappend flops $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Order each chain
  # A domain's flops are cut by x into stripes of equal count, one a chain.
  # Each stripe is walked as a serpentine of horizontal bands. A band is
  # sqrt(3 A / n) high for n flops in an area A, which keeps both the runs
  # along a band and the steps between bands short.
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set chains {}
  dict for {clock chain_bits} $chain_map {
    if {![dict exists $flops $clock]} {
      error "scan: no scan flops on $clock"
    }
    set members [lsort -integer -index 1 [dict get $flops $clock]]
    set count [llength $members]
    set stripes [llength $chain_bits]
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
      set bit [lindex $chain_bits $stripe]
      set first [expr {$stripe * $count / $stripes}]
      set last [expr {($stripe + 1) * $count / $stripes - 1}]
      set group [lrange $members $first $last]

      set xs [lmap flop $group {lindex $flop 1}]
      set ys [lmap flop $group {lindex $flop 2}]
      set x_low [tcl::mathfunc::min {*}$xs]
      set x_high [tcl::mathfunc::max {*}$xs]
      set y_low [tcl::mathfunc::min {*}$ys]
      set y_high [tcl::mathfunc::max {*}$ys]
      set area [expr {double($x_high - $x_low + $row_height) * ($y_high - $y_low + $row_height)}]
      set band [expr {sqrt(3.0 * $area / [llength $group])}]
      set band [expr {max(1, round($band / $row_height)) * $row_height}]

      # Start at the band nearest scan_in, and run the bands so that the last
      # one ends on the side of scan_out.
      set in_pin [$block findBTerm "$in_bus\[$bit\]"]
      set out_pin [$block findBTerm "$out_bus\[$bit\]"]
      if {$in_pin eq "NULL" || $out_pin eq "NULL"} {
        error "scan: no port $in_bus\[$bit\] or $out_bus\[$bit\]"
      }
      set from_north 1
      if {[$in_pin getFirstPinPlacementStatus] ne "NONE"} {
        set from_north [expr {[[$in_pin getBBox] yMin] >= ($y_low + $y_high) / 2}]
      }
      set bands [expr {($y_high - $y_low) / $band + 1}]
      set from_west 1
      if {[$out_pin getFirstPinPlacementStatus] ne "NONE"} {
        set end_east [expr {[[$out_pin getBBox] xMin] >= ($x_low + $x_high) / 2}]
        set from_west [expr {(($bands - 1) % 2 == 0) == $end_east}]
      }

      set banded {}
      foreach flop $group {
        lassign $flop inst x y
        if {$from_north} {
          set index [expr {($y_high - $y) / $band}]
        } else {
          set index [expr {($y - $y_low) / $band}]
        }
        if {($index % 2 == 0) == $from_west} {
          set key $x
        } else {
          set key [expr {-$x}]
        }
        lappend banded [list $inst $index $key]
      }
      # lsort is stable, so the second sort keeps the order within each band
      set order [lmap flop [lsort -integer -index 1 [lsort -integer -index 2 $banded]] {lindex $flop 0}]
      lappend chains [list $bit $clock $order [format %.2f [expr {$band / double($dbu)}]]]
    }
  }

  # Connect the chains
  # SI of each flop takes the QN net of the one before, so every stage
  # inverts. The last QN replaces the tie that the RTL left on scan_out.
  foreach chain $chains {
    lassign $chain bit clock order band
    set in_port [$block findBTerm "$in_bus\[$bit\]"]
    set net [$in_port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "$in_bus\[$bit\]"]
      $in_port connect $net
    }
    foreach inst $order {
      set scan_in [$inst findITerm SI]
      $scan_in disconnect
      $scan_in connect $net
      set scan_out [$inst findITerm QN]
      set net [$scan_out getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $scan_out connect $net
      }
    }

    set out_port [$block findBTerm "$out_bus\[$bit\]"]
    if {$out_port eq "NULL"} {
      error "scan: no port $out_bus\[$bit\]"
    }
    set tie [$out_port getNet]
    if {$tie ne "NULL"} {
      $out_port disconnect
      scan_remove_tie $tie
    }
    $out_port connect $net
  }

  # Walk each chain back from scan_out
  # The walk checks the connections just made: every stage a scan flop of the
  # chain's clock, and the chain reaching its own scan_in.
  set report [open $chain_file w]
  puts $report "# chain clock length first last"
  set total 0
  foreach chain [lsort -integer -index 0 $chains] {
    lassign $chain bit clock order band
    set net [[$block findBTerm "$out_bus\[$bit\]"] getNet]
    set walked 0
    set wire 0
    set next ""
    while {$walked <= [llength $order]} {
      set source [scan_trace_driver $net]
      if {[lindex $source 0] eq "port"} {
        if {[lindex $source 1] ne "$in_bus\[$bit\]"} {
          error "scan: chain $bit starts at [lindex $source 1]"
        }
        break
      }
      set inst [lindex $source 1]
      if {$source eq "" || ![regexp {^SDFHx} [[$inst getMaster] getName]]} {
        error "scan: chain $bit is broken at [$net getName]"
      }
      if {[scan_clock_of $inst] ne $clock} {
        error "scan: chain $bit reaches [$inst getName] on another clock"
      }
      if {$next ne ""} {
        lassign [$inst getLocation] x y
        lassign [$next getLocation] next_x next_y
        set wire [expr {$wire + abs($x - $next_x) + abs($y - $next_y)}]
      }
      set next $inst
      incr walked
      set net [[$inst findITerm SI] getNet]
    }
    if {$walked != [llength $order]} {
      # A loop also ends here, once the walk has passed more flops than the
      # chain holds.
      error "scan: chain $bit has $walked flops, [llength $order] were ordered"
    }
    set first [[lindex $order 0] getName]
    set last [[lindex $order end] getName]
    puts $report "$bit $clock $walked $first $last"
    puts [format "scan: chain %2d %-10s %6d flops, bands %s um, %.0f um from flop to flop" \
      $bit $clock $walked $band [expr {$wire / double($dbu)}]]
    incr total $walked
  }
  close $report
  puts "scan: $total flops in [llength $chains] chains, listed in $chain_file"
}

scan_stitch_chains
