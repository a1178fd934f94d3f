# Timing ECO on a routed level

# IDWT_LEVEL names the level. The stage reads 5_route.odb and its SPEF and
# writes 5_3_eco.odb, which the finishing stage reads. IDWT_ECO_FROM and
# IDWT_ECO_TO name another round's input and output, such as a second round
# from 5_3_eco to 5_4_eco. Repair runs in a session of its own
# (IDWT_ECO_STEP=repair) and routing in further ones (eco_route.tcl), so
# that this session holds no design while they run.
set step stage
if {[info exists ::env(IDWT_ECO_STEP)]} {
  set step $::env(IDWT_ECO_STEP)
}
set from 5_route
if {[info exists ::env(IDWT_ECO_FROM)]} {
  set from $::env(IDWT_ECO_FROM)
}
set to 5_3_eco
if {[info exists ::env(IDWT_ECO_TO)]} {
  set to $::env(IDWT_ECO_TO)
}
set stage_dir $::env(IDWT_BUILD)/$::env(IDWT_LEVEL)
set reports $stage_dir/reports
set scratch $stage_dir/${to}_route
set start [clock seconds]

# Read the level's libraries, constraints and one database
# With constraints 0 the SDC is left for later, so that it can be read once
# the parasitics are in, as sign-off reads it. The port budgets count from
# the register nearest the mean clock arrival, which the SDC picks when it
# is read.
proc read_level {database {constraints 1}} {
  global platform level build corner top_layer block
  if {$::env(IDWT_LEVEL) eq "idwt_engine"} {
    source $::env(IDWT_ROOT)/flow/scripts/libraries.tcl
    foreach vt {LVT RVT SLVT} {
      foreach group {AO OA SIMPLE} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_211120.lib.gz
      }
      read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz
      read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
    }
    define_scene slow -liberty [lmap library [get_libs {*_SS_* fakeram*}] {get_name $library}]
    define_scene fast -liberty [lmap library [get_libs {*_FF_* fakeram*}] {get_name $library}]
    set top_layer M5
  } else {
    source $::env(IDWT_ROOT)/flow/scripts/top_libraries.tcl
    set top_layer M7
  }
  read_db $database
  set block [ord::get_db_block]
  set ::clock_tree_built 1
  if {$constraints} {
    read_sdc $::env(IDWT_ROOT)/flow/sdc/$level.sdc
    set_propagated_clock [all_clocks]
  }
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  source $platform/setRC.tcl
}

# Tcl's clock format failed after the router (bad field specifier "H"), so
# the slack lines carry no time.
proc eco_slack {label} {
  foreach scene {slow fast} {
    set handle [sta::find_scene $scene]
    puts [format "eco: %s at %s, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
      $label $scene \
      [expr {[sta::worst_slack_scene $handle max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $handle max] * 1e12}] \
      [expr {[sta::worst_slack_scene $handle min] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $handle min] * 1e12}]]
  }
}

# Elapsed time and peak memory of this session so far
proc eco_progress {label} {
  global start
  set status [open /proc/self/status]
  regexp {VmHWM:\s+(\d+)} [read $status] - peak
  close $status
  puts [format "eco: %s after %d s, %.1f GB peak" $label [expr {[clock seconds] - $start}] [expr {$peak / 1048576.0}]]
}

# Run one helper session with further environment, and show its figures
proc run_session {name script args} {
  global scratch
  puts "eco: running $name, log in $scratch/$name.log"
  set failed [catch {exec /usr/bin/time -f "eco: $name took %e s, %M kB peak" \
    env {*}$args openroad -no_init -no_splash -threads [ord::thread_count] -exit $script \
    > $scratch/$name.log 2>@1}]
  set log [open $scratch/$name.log]
  foreach line [split [read $log] \n] {
    if {[string match "eco*:*" $line]} {
      puts $line
    }
  }
  close $log
  if {$failed} {
    puts [exec tail -20 $scratch/$name.log]
    error "eco: $name failed"
  }
}

if {$step eq "clock"} {
  read_level $stage_dir/$from.odb 0
  estimate_parasitics -placement
  if {[info exists ::env(IDWT_ECO_PARASITICS)]} {
    read_spef -corner slow $::env(IDWT_ECO_PARASITICS)/SS.spef
    read_spef -corner fast $::env(IDWT_ECO_PARASITICS)/FF.spef
  } else {
    foreach scene {slow fast} {
      read_spef -corner $scene $stage_dir/$from.spef
    }
  }
  read_sdc $::env(IDWT_ROOT)/flow/sdc/$level.sdc
  set_propagated_clock [all_clocks]

  # Split clock nets whose register pins see too much slew
  # Sign-off holds register clock pins to 60 ps at TT, which is about 72 ps
  # at SS on these leaves. A leaf over 68 ps at SS gets a clock buffer
  # beside the half of its registers farther from the driver, fed from the
  # leaf itself. A copy of the driver was tried first (E8e2), but it put the
  # driver's input, a clock leaf of its own, into the router again, and the
  # router left shorts against held wiring that its own check did not see.
  # Timing repair below absorbs the later half's extra buffer.
  set clock_slew_limit 68.0
  set split_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  set clock_drivers [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property $pin slew_max_rise] > $clock_slew_limit} {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      dict set clock_drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set clock_splits 0
  set split_nets [dict create]
  foreach name [dict keys $clock_drivers] {
    set driver [$block findInst $name]
    if {$driver eq "NULL"} {
      set driver [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    set output [$driver getFirstOutput]
    set leaf_net [$output getNet]
    lassign [$driver getLocation] driver_x driver_y
    set sinks {}
    foreach iterm [$leaf_net getITerms] {
      if {$iterm eq $output} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
    }
    set far [lrange [lsort -integer -index 0 $sinks] [expr {[llength $sinks] / 2}] end]
    set buffer [odb::dbInst_create $block $split_master clock_split$clock_splits]
    set buffer_net [odb::dbNet_create $block clock_split_net$clock_splits]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $leaf_net
    [$buffer findITerm Y] connect $buffer_net
    set sum_x 0
    set sum_y 0
    foreach sink $far {
      lassign $sink - iterm x y
      $iterm disconnect
      $iterm connect $buffer_net
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $buffer setPlacementStatus PLACED
    dict set split_nets [$leaf_net getName] 1
    dict set split_nets [$buffer_net getName] 1
    puts "eco: clock_split$clock_splits drives [llength $far] of the [llength $sinks] sinks of $name"
    incr clock_splits
  }

  # Legalize the new buffers alone and note the nets to route again
  set locked {}
  foreach inst [$block getInsts] {
    if {![string match clock_split* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {$clock_splits > 0} {
    global_connect
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set names [open $scratch/clock_nets.txt w]
  puts -nonewline $names [join [dict keys $split_nets] \n]
  close $names
  write_db $scratch/clock.odb
  puts "eco: $clock_splits clock leaves split"
  exit
}


if {$step eq "repair"} {
  # The clock step's database carries its copies, when it made any.
  if {[file exists $scratch/clock.odb]} {
    read_level $scratch/clock.odb 0
  } else {
    read_level $stage_dir/$from.odb 0
  }
  # IDWT_ECO_REPAIR_GROUTE=1 routes the block globally before repair and
  # leaves the rebuffering move out of setup repair. On the first round's
  # output (E10), setup repair stopped with a segmentation fault at its
  # first change of a net, in the global router's pin grid lookup under
  # rebuffering and in its dirty-net callback under pin swaps and sizing,
  # and again with every guide cleared. With the block routed globally in
  # the session the callbacks hold, but rebuffering then fails to build
  # its trees from the global routes (RSZ-0074), so it is left out; sizing,
  # swaps and cloning remain (trials in runs/idwt_engine_rebuild.rst).
  set repair_groute [expr {[info exists ::env(IDWT_ECO_REPAIR_GROUTE)] && $::env(IDWT_ECO_REPAIR_GROUTE)}]
  if {$repair_groute} {
    global_route -allow_congestion
    eco_progress "routed globally for repair"
  }

  # Note every cell's master, place and connections
  set before [dict create]
  set connections [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set before $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    dict set connections $name [lmap iterm [$inst getITerms] {
      set net [$iterm getNet]
      expr {$net eq "NULL" ? "" : [$net getName]}
    }]
  }

  # Buffer every output port that a logic cell drives
  # Sign-off wants a buffer or an inverter between each port and the logic,
  # and takes a port driven by either as buffered. A scan chain
  # that ends on a register whose output also feeds logic leaves its
  # scan_out port on that register's net.
  set port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set port_buffers 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set buffered 0
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "OUTPUT"} {
        set buffered [string match {[BI][UN][FV]*} [[[$iterm getInst] getMaster] getName]]
      }
    }
    if {$buffered} {
      continue
    }
    set port_net [odb::dbNet_create $block port_buffer_net$port_buffers]
    set buffer [odb::dbInst_create $block $port_master port_buffer$port_buffers]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set pin [$bterm getBBox]
    $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    puts "eco: buffer port_buffer$port_buffers between [$bterm getName] and [$net getName]"
    incr port_buffers
  }
  if {$port_buffers > 0} {
    global_connect
  }

  # Read the routed wires' parasitics
  # They come from extract.tcl, because extraction in this session would
  # drop the router's patches from the database that it writes, and a
  # router then finds a marker at nearly every via (1,225,569 in the
  # engine). IDWT_ECO_PARASITICS names a sign-off parasitics folder
  # instead, whose SS.spef and FF.spef give sign-off's own figures.
  # The port buffers are made first, since the estimator stops with EST-0104
  # on nets that the database changes after parasitics are read.
  estimate_parasitics -placement
  if {[info exists ::env(IDWT_ECO_PARASITICS)]} {
    read_spef -corner slow $::env(IDWT_ECO_PARASITICS)/SS.spef
    read_spef -corner fast $::env(IDWT_ECO_PARASITICS)/FF.spef
  } else {
    foreach scene {slow fast} {
      read_spef -corner $scene $stage_dir/$from.spef
    }
  }
  read_sdc $::env(IDWT_ROOT)/flow/sdc/$level.sdc
  set_propagated_clock [all_clocks]
  eco_slack "extracted"
  eco_progress "parasitics read"

  # Repair on the extracted parasitics
  # Nets that repair changes are estimated from placement until they are
  # routed again.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
  unset_dont_use {SDFHx2_ASAP7_75t_* SDFHx3_ASAP7_75t_* SDFHx4_ASAP7_75t_*}
  repair_design -slew_margin 10 -cap_margin 10

  # Buffer the far loads of nets whose extracted slew is near the limit
  # repair_design judges a net by its own estimate, which kept net3642 of
  # lane 0 under its margin while the extraction gives 320.4 ps at the far
  # loads, 67 um from the driver (S-E8f). Every load pin over 300 ps gets a
  # BUFx4 at the middle of its net's late loads.
  set_max_transition 300 [current_design]
  set far_nets [dict create]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line - name]} {
      set pin [get_pins -quiet $name]
      if {[llength $pin] && [get_property $pin direction] eq "input"} {
        dict set far_nets [get_full_name [get_nets -of_objects $pin]] 1
      }
    }
  }
  set far_buffers 0
  foreach name [dict keys $far_nets] {
    # Clock nets are left to the tree, which balanced them: in run T13e a
    # far buffer went onto the top's crossing to the egress strip
    # (clock_cross).
    if {[[sta::sta_to_db_net [get_nets $name]] getSigType] eq "CLOCK"} {
      puts "eco: clock net $name left without a far buffer"
      continue
    }
    set late {}
    set sum_x 0
    set sum_y 0
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
      if {[get_property $pin slew_max_rise] > 280.0 || [get_property $pin slew_max_fall] > 280.0} {
        lappend late [get_full_name $pin]
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
        incr sum_x $x
        incr sum_y $y
      }
    }
    if {[llength $late] == 0} {
      continue
    }
    set x [expr {$sum_x / [llength $late] / double([$block getDbUnitsPerMicron])}]
    set y [expr {$sum_y / [llength $late] / double([$block getDbUnitsPerMicron])}]
    insert_buffer -net $name -load_pins $late -buffer_cell BUFx4_ASAP7_75t_R -location [list $x $y] \
      -buffer_name far_buffer$far_buffers -net_name far_buffer_net$far_buffers
    puts "eco: far_buffer$far_buffers drives [llength $late] late loads of $name"
    incr far_buffers
  }
  set_max_transition 320 [current_design]
  repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10 -skip_buffer_removal \
    {*}[expr {$repair_groute ? "-skip_buffering" : ""}]
  unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
  repair_timing -hold -hold_margin 6 -max_buffer_percent 5
  set_dont_use {HB*xp67_ASAP7_75t_*}

  # At the top, HB cells on paths that still miss setup are swapped for the
  # smallest cell that keeps 6 ps of hold on their output, as in the global
  # route stage (flow/scripts/hold_trim.tcl). The engine's rounds are left
  # as they were built.
  if {$::env(IDWT_LEVEL) eq "ijiraq_idwt"} {
    source $::env(IDWT_ROOT)/flow/scripts/hold_trim.tcl
    trim_hold_buffers 6.0
    eco_slack "hold buffers trimmed"
  }

  # Legalize the new and resized cells only
  # Every cell that repair left in place is locked, so that legalization
  # moves no routed cell for the sake of a new one.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  eco_slack "repaired, changed nets estimated"

  # Find the nets to route again
  # A net is routed again when it reaches a new, resized or moved cell, or
  # when repair moved one of its pins to another net. The pin's old net is
  # taken too, because its wire still runs to the pin.
  set touched [dict create]
  set changed_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    set nets [lmap iterm [$inst getITerms] {
      set net [$iterm getNet]
      expr {$net eq "NULL" ? "" : [$net getName]}
    }]
    if {![dict exists $before $name]} {
      incr changed_cells
    } elseif {[dict get $before $name] ne $now} {
      incr changed_cells
      lappend nets {*}[dict get $connections $name]
    } else {
      set moved {}
      foreach old_net [dict get $connections $name] new_net $nets {
        if {$old_net ne $new_net} {
          lappend moved $old_net $new_net
        }
      }
      set nets $moved
    }
    foreach net_name $nets {
      set net [$block findNet $net_name]
      if {$net_name ne "" && $net ne "NULL" && ![$net isSpecial]} {
        dict set touched $net_name $net
      }
    }
  }
  # Add the nets of the cells beside each inserted clock, port or far buffer
  # A neighbour's pin access can reach into the site that a new cell takes,
  # and the router's own check does not compare held wiring with a cell
  # (E8e2 left a short inside a new clock cell). The neighbours' signal
  # nets of up to 16 pins are therefore routed again around these cells.
  # Repair's own cells are left out, since a hold margin of 8 ps made 780
  # of them and 9,376 neighbour nets, and the first round's 176 passed LVS.
  # Clock nets are left alone, since rerouting a clock leaf left shorts.
  set bin [expr {5 * [$block getDbUnitsPerMicron]}]
  set gap [expr {[$block getDbUnitsPerMicron] * 3 / 10}]
  set new_boxes [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![regexp {^(clock_split|port_buffer|far_buffer)[0-9]+$} $name]} {
      continue
    }
    set box [$inst getBBox]
    set bounds [list [expr {[$box xMin] - $gap}] [expr {[$box yMin] - $gap}] [expr {[$box xMax] + $gap}] [expr {[$box yMax] + $gap}]]
    for {set i [expr {[lindex $bounds 0] / $bin}]} {$i <= [lindex $bounds 2] / $bin} {incr i} {
      for {set j [expr {[lindex $bounds 1] / $bin}]} {$j <= [lindex $bounds 3] / $bin} {incr j} {
        dict lappend new_boxes [list $i $j] [list $name {*}$bounds]
      }
    }
  }
  set neighbour_nets 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set key [list [expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]]
    if {![dict exists $new_boxes $key] || [[$inst getMaster] isBlock]} {
      continue
    }
    set beside 0
    foreach entry [dict get $new_boxes $key] {
      lassign $entry name x1 y1 x2 y2
      if {$name ne [$inst getName] && [$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
        set beside 1
        break
      }
    }
    if {!$beside} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getTermCount] > 16} {
        continue
      }
      if {![dict exists $touched [$net getName]]} {
        dict set touched [$net getName] $net
        incr neighbour_nets
      }
    }
  }
  puts "eco: $neighbour_nets nets of neighbouring cells routed again"

  # Add the nets that lost their wire during repair
  # With the block routed globally in the session (IDWT_ECO_REPAIR_GROUTE),
  # a net whose cell repair changed and then restored ends unchanged but
  # without its detailed wire: ten nets of u_queue in E10's second round,
  # which the block's routed check then found open.
  set lost_nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [$net getTermCount] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL" && ![dict exists $touched [$net getName]]} {
      dict set touched [$net getName] $net
      incr lost_nets
    }
  }
  puts "eco: $lost_nets nets without a wire routed again"

  # Add the clock step's nets
  if {[file exists $scratch/clock_nets.txt]} {
    set listed [open $scratch/clock_nets.txt]
    foreach name [split [string trim [read $listed]] \n] {
      if {$name ne ""} {
        dict set touched $name [$block findNet $name]
      }
    }
    close $listed
  }

  # Add the nets that a file names for routing again
  # IDWT_ECO_REROUTE lists nets whose wiring sign-off's rule deck flagged,
  # one name a line after any comment, so that the router draws them again.
  if {[info exists ::env(IDWT_ECO_REROUTE)]} {
    set listed [open $::env(IDWT_ECO_REROUTE)]
    foreach line [split [read $listed] \n] {
      set name [string trim [lindex [split $line #] 0]]
      if {$name eq ""} {
        continue
      }
      # The database keeps the netlist's escaped brackets in names.
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
      }
      # The list belongs to one build, so a rebuilt block may lack a name.
      # Sign-off's rule deck judges the result either way.
      if {$net eq "NULL"} {
        puts "eco: net $name of $::env(IDWT_ECO_REROUTE) is not in the block, skipped"
        continue
      }
      set name [$net getName]
      dict set touched $name $net
      puts "eco: $name routed again as listed"
    }
    close $listed
  }

  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: $changed_cells new, resized or moved cells, [dict size $touched] nets to route again"

  # Split the nets into routing passes
  # The router's time and memory grow with the region around the nets that
  # it routes (eco_route.tcl), and nets over half of the engine took it to
  # the stage's memory limit. Each pass therefore takes the nets of one
  # band of the block, by the middle of their pins, until the 2 um squares
  # within 5 um of those pins cover a quarter of the block.
  set dbu [$block getDbUnitsPerMicron]
  set square [expr {2 * $dbu}]
  set margin [expr {5 * $dbu}]
  set die [$block getDieArea]
  set limit [expr {(([$die xMax] / $square) + 1) * (([$die yMax] / $square) + 1) / 4}]
  set order {}
  foreach {name net} $touched {
    if {[$net getTermCount] > 1} {
      set pins [$net getTermBBox]
      lappend order [list [expr {[$pins xMin] + [$pins xMax]}] $name \
        [expr {([$pins xMin] - $margin) / $square}] [expr {([$pins yMin] - $margin) / $square}] \
        [expr {([$pins xMax] + $margin) / $square}] [expr {([$pins yMax] + $margin) / $square}]]
    }
  }
  set passes {}
  set pass {}
  set covered [dict create]
  foreach entry [lsort -integer -index 0 $order] {
    lassign $entry - name x1 y1 x2 y2
    if {[llength $pass] > 0 && [dict size $covered] > $limit} {
      lappend passes $pass
      set pass {}
      set covered [dict create]
    }
    lappend pass $name
    for {set i $x1} {$i <= $x2} {incr i} {
      for {set j $y1} {$j <= $y2} {incr j} {
        dict set covered [list $i $j] 1
      }
    }
  }
  if {[llength $pass] > 0} {
    lappend passes $pass
  }

  # Write the repaired block and the passes
  write_db $scratch/repaired.odb
  if {[llength $passes] > 0} {
    write_def $scratch/repaired.def
  }
  set index 0
  foreach pass $passes {
    incr index
    set names [open $scratch/pass_$index.txt w]
    puts $names [join $pass \n]
    close $names
  }
  puts "eco: [llength $order] nets to route in [llength $passes] passes"
  eco_progress "repaired"
  exit
}

# Pass the routed block on unchanged
# IDWT_ECO_REPAIR=0 leaves the block as routed, when the schedule has no
# room for another pass of the router. Extraction would drop the router's
# patches from the database, so nothing is extracted here.
if {[info exists ::env(IDWT_ECO_REPAIR)] && !$::env(IDWT_ECO_REPAIR)} {
  read_level $stage_dir/$from.odb
  if {[file exists $reports/${from}_drc.rpt]} {
    file copy -force $reports/${from}_drc.rpt $reports/${to}_drc.rpt
  }
  write_db $stage_dir/$to.odb
  puts "eco: repair skipped, routed block passed on"
  exit
}

# Repair in a session of its own
file delete -force $scratch $stage_dir/$to.odb $stage_dir/${to}_failed.odb
file mkdir $scratch
run_session clock $::env(IDWT_ROOT)/flow/scripts/eco.tcl IDWT_ECO_STEP=clock
run_session repair $::env(IDWT_ROOT)/flow/scripts/eco.tcl IDWT_ECO_STEP=repair

# Route the changed nets, one pass after another
# Each routing session holds every other net as it is, so a pass sees the
# wiring of the passes before it. Routing stops at the first pass that
# leaves a marker.
set passes [llength [glob -nocomplain $scratch/pass_*.txt]]
set top_layer [expr {$::env(IDWT_LEVEL) eq "idwt_engine" ? "M5" : "M7"}]
set routed_passes 0
set markers 0
# A pass that leaves a marker against held wiring is routed again with the
# held nets at its markers, at most twice.
for {set index 1} {$index <= $passes && $markers == 0} {incr index} {
  for {set attempt 1} {1} {incr attempt} {
    run_session route_$index $::env(IDWT_ROOT)/flow/scripts/eco_route.tcl \
      IDWT_ECO_SCRATCH=$scratch IDWT_ECO_PASS=$index IDWT_ECO_TOP_LAYER=$top_layer
    set drc [open $scratch/route_drc_$index.rpt]
    set markers [regexp -all -line {^violation type} [read $drc]]
    close $drc
    set conflicts {}
    if {[file exists $scratch/conflicts_$index.txt]} {
      set file [open $scratch/conflicts_$index.txt]
      set conflicts [split [string trim [read $file]] \n]
      close $file
    }
    if {$markers == 0 || $attempt > 2 || ![llength $conflicts]} {
      break
    }
    set file [open $scratch/pass_$index.txt a]
    puts $file [join $conflicts \n]
    close $file
    puts "eco: pass $index left $markers markers, routed again with [llength $conflicts] held nets"
  }
  set routed_passes $index
}

# Bring the routed nets into the repaired database
# Only the changed nets' wires are read, so every other net keeps its wires
# exactly as routed.
read_level $scratch/repaired.odb
source $::env(IDWT_ROOT)/flow/scripts/eco_wires.tcl
set routed_nets {}
for {set index 1} {$index <= $passes} {incr index} {
  set names [open $scratch/pass_$index.txt]
  set pass_nets [split [string trim [read $names]] \n]
  close $names
  lappend routed_nets {*}$pass_nets
  if {$index <= $routed_passes} {
    foreach name $pass_nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    read_wires $block $scratch/routed_$index.tcl
  }
}

# Collect the routers' markers
# With nothing to route, the routed block's own report stands.
if {$passes > 0} {
  set drc [open $reports/${to}_drc.rpt w]
  for {set index 1} {$index <= $routed_passes} {incr index} {
    set pass_drc [open $scratch/route_drc_$index.rpt]
    puts -nonewline $drc [read $pass_drc]
    close $pass_drc
  }
  close $drc
} elseif {[file exists $reports/${from}_drc.rpt]} {
  file copy -force $reports/${from}_drc.rpt $reports/${to}_drc.rpt
}
eco_progress "routed"

# Check that every changed net is routed and no marker is left
set open_nets {}
foreach name $routed_nets {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend open_nets $name
  }
}
set markers 0
if {[file exists $reports/${to}_drc.rpt]} {
  set drc [open $reports/${to}_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $drc]]
  close $drc
}
set routed [design_is_routed]
puts "eco: [llength $open_nets] of [llength $routed_nets] changed nets unrouted, $markers routing markers"
if {[llength $open_nets] > 0 || $markers > 0 || !$routed} {
  write_db $stage_dir/${to}_failed.odb
  error "eco: [llength $open_nets] changed nets unrouted ([lrange $open_nets 0 9]),\
    $markers markers, block routed: $routed; the database is in ${to}_failed.odb"
}
write_db $stage_dir/$to.odb

# Time the result on new extraction, after the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/$to.spef
foreach scene {slow fast} {
  read_spef -corner $scene $stage_dir/$to.spef
}
eco_slack "after the ECO"
eco_progress "extracted and timed"
