# Scan flop replacement

# Trace a pin's net back through buffers, inverters and clock gates to the
# port or register that drives it. Returns {port NAME}, {inst INST} or {}.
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
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    return ""
  }
  set root [scan_trace_driver [$clock getNet]]
  if {[lindex $root 0] eq "port"} {
    return [lindex $root 1]
  }
  return ""
}

# Replace the flops
# The body runs as a procedure, so that none of its variables leak into the
# flow script that sources it.
proc scan_replace_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  puts "scan: replacing flops in [$block getName]"

  # Read the settings
  # The flow may set them as globals before it sources the script.
  set enable_name scan_en
  if {[info exists ::scan_enable_port]} {
    set enable_name $::scan_enable_port
  }
  set keep_out {}
  if {[info exists ::scan_keep_out]} {
    set keep_out $::scan_keep_out
  }

  # Find the scan enable
  set enable_port [$block findBTerm $enable_name]
  if {$enable_port eq "NULL"} {
    error "scan: no port $enable_name"
  }
  set enable_net [$enable_port getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $enable_name]
    $enable_port connect $enable_net
  }

  # Collect the flops
  # The first stage of a synchronizer is left out of every chain, because a
  # scan path into or out of it would add a second load or source to the
  # crossing. It is found as a flop whose D comes, through buffers and
  # inverters only, from a flop of another clock.
  set swap {}
  set kept {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx[0-9]+_ASAP7_75t_(L|R|SL)$} $master]} {
      continue
    }
    set name [$inst getName]
    set reason ""
    foreach pattern $keep_out {
      if {[string match $pattern $name]} {
        set reason "matches $pattern"
      }
    }
    if {$reason eq ""} {
      set own_clock [scan_clock_of $inst]
      set source [scan_trace_driver [[$inst findITerm D] getNet]]
      if {[lindex $source 0] eq "inst"} {
        set source_clock [scan_clock_of [lindex $source 1]]
        if {$source_clock ne "" && $own_clock ne "" && $source_clock ne $own_clock} {
          set reason "synchronizer first stage ($source_clock to $own_clock)"
        }
      }
    }
    if {$reason eq ""} {
      lappend swap $inst
    } else {
      lappend kept [list $name $reason]
    }
  }

  # Swap each flop for its scan twin
  # dbInst swapMaster refuses masters with other pins, so each flop is
  # rebuilt under its own name with the same nets, place and group.
  set added_area 0.0
  set swapped [dict create]
  foreach inst $swap {
    set master [$inst getMaster]
    regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(.*)$} [$master getName] -> drive vt
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      error "scan: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
    }
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set group [$inst getGroup]
    set region [$inst getRegion]
    set dont_touch [$inst isDoNotTouch]
    set module [$inst getModule]
    set nets {}
    foreach iterm [$inst getITerms] {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet] [$iterm getModNet]
    }
    set added_area [expr {$added_area + double([$twin getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net module_net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
      if {$module_net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $module_net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    # Hold SI on the enable net until stitching, which needs no tie cells and
    # adds no net that placement would see.
    [$scan_inst findITerm SI] connect $enable_net
    if {$status ne "NONE"} {
      $scan_inst setOrient $orient
      $scan_inst setLocation {*}$location
      $scan_inst setPlacementStatus $status
    }
    if {$module ne "NULL" && $module ne [$block getTopModule]} {
      $module addInst $scan_inst
    }
    if {$group ne "NULL"} {
      $group addInst $scan_inst
    }
    if {$region ne "NULL"} {
      $region addInst $scan_inst
    }
    if {$dont_touch} {
      $scan_inst setDoNotTouch 1
    }
    dict incr swapped [$twin getName]
  }

  # Report the swap
  foreach master [lsort [dict keys $swapped]] {
    puts [format "scan: %6d %s" [dict get $swapped $master] $master]
  }
  puts [format "scan: %d flops replaced, %.1f um2 added" [llength $swap] $added_area]
  foreach item $kept {
    puts "scan: kept out [lindex $item 0], [lindex $item 1]"
  }
  set unscanned {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master] && ![regexp {^DFFHQNx} $master]} {
      lappend unscanned "[$inst getName] ($master)"
    }
  }
  foreach item $unscanned {
    puts "scan: not scannable $item"
  }
}

scan_replace_flops
