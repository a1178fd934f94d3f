# Write-age ECO on the routed top

set step stage
if {[info exists ::env(IDWT_ECO_STEP)]} {
  set step $::env(IDWT_ECO_STEP)
}
set scripts $::env(IDWT_ROOT)/flow/scripts

# Find the ECO's top folder, which holds its synthesized netlist, and the base
set eco_dir $::env(IDWT_ECO_BUILD)
set scratch $eco_dir/eco_route
set reports $eco_dir/reports
set base_dir $::env(IDWT_BUILD)/ijiraq_idwt
set top_layer M7
set start [clock seconds]

# Elapsed time and peak memory in the log
proc progress {message} {
  set status [open /proc/self/status]
  regexp {VmHWM:\s+(\d+)} [read $status] - peak
  close $status
  puts [format "eco: %s (%d s, %.1f GB peak)" $message [expr {[clock seconds] - $::start}] \
    [expr {$peak / 1048576.0}]]
}

# Run the sessions one after another
# The patch with its repair, the routing of the changed nets
# (eco_route.tcl), the merge and the timing each run in a session of their
# own (IDWT_ECO_STEP), so that this session holds no design while they run.
# The merge writes 5_3_eco.odb, which top_finish.tcl finishes. Each
# session's figures are shown here, and its log stays in the scratch folder.
if {$step eq "stage"} {
  proc run_session {name script args} {
    global scratch
    progress "running $name, log in $scratch/$name.log"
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

  file delete -force $scratch $eco_dir/5_3_eco.odb $eco_dir/5_3_eco_failed.odb $reports/eco_summary.txt
  file mkdir $scratch $reports
  run_session patch $scripts/eco_write_age.tcl IDWT_ECO_STEP=patch
  run_session route_1 $scripts/eco_route.tcl IDWT_ECO_SCRATCH=$scratch IDWT_ECO_PASS=1 IDWT_ECO_TOP_LAYER=$top_layer
  run_session merge $scripts/eco_write_age.tcl IDWT_ECO_STEP=merge
  run_session timing $scripts/eco_write_age.tcl IDWT_ECO_STEP=timing
  progress "wrote $eco_dir/5_3_eco.odb"
  exit
}

source $scripts/top_libraries.tcl
source $scripts/eco_wires.tcl

# Measure the paths through a set of pins
# Each figure is the worst slack of a path through any of the pins, setup
# at the slow scene and hold at the fast one, with the number of endpoints
# of such paths that miss.
proc path_figures {pins} {
  set figures {}
  foreach {scene delay} {slow max fast min} {
    set worst {}
    set misses 0
    set ends [find_timing_paths -through $pins -path_delay $delay -scenes $scene \
      -group_path_count 10000 -endpoint_path_count 1]
    foreach end $ends {
      set slack [get_property $end slack]
      if {$worst eq {} || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        incr misses
      }
    }
    lappend figures $worst $misses [llength $ends]
  }
  return $figures
}
proc report_paths {label pins file} {
  global reports
  lassign [path_figures $pins] setup setup_misses setup_ends hold hold_misses hold_ends
  set setup [expr {$setup eq {} ? "none" : [format "%.1f ps" $setup]}]
  set hold [expr {$hold eq {} ? "none" : [format "%.1f ps" $hold]}]
  set line [format "eco: %s: setup %s at slow (%d of %d endpoints miss), hold %s at fast (%d of %d miss)" \
    $label $setup $setup_misses $setup_ends $hold $hold_misses $hold_ends]
  set summary [open $reports/eco_summary.txt a]
  foreach channel [list stdout $summary] {
    puts $channel $line
  }
  close $summary
  set report [open $file a]
  puts $report "$label\n"
  close $report
  report_checks -through $pins -path_delay max -scenes slow -fields {fanout cap slew} -digits 1 >> $file
  report_checks -through $pins -path_delay min -scenes fast -fields {fanout cap slew} -digits 1 >> $file
}

# Find the signal pins of cells for the path figures
# Clock and scan pins are left out, since the patch changes neither.
proc cell_pins {names} {
  set block [ord::get_db_block]
  set pins {}
  foreach name $names {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && $pin_name ni {CLK SE SI} && [$iterm getNet] ne "NULL"} {
        lappend pins [sta::find_pin $name/$pin_name]
      }
    }
  }
  return [lsearch -all -inline -not -exact $pins NULL]
}

# Put the routed nets into the repaired block
# The routing session's wires are read into the whole repaired database, so
# every other net keeps its wires exactly.
if {$step eq "merge"} {
  read_db $scratch/repaired.odb
  set block [ord::get_db_block]
  set routed [read_wires $block $scratch/routed_1.tcl]
  progress "read the repaired block and the wires of $routed routed nets"

  # Check that every changed net is routed within the cut
  # The routing session saw the block only within the cut, so a wire must
  # keep 5 um inside it to have met every shape near it.
  set cut [open $scratch/cut.txt]
  lassign [read $cut] cut_x1 cut_y1 cut_x2 cut_y2
  close $cut
  set inner [expr {5 * [$block getDbUnitsPerMicron]}]
  set names [open $scratch/pass_1.txt]
  set changed [split [string trim [read $names]] \n]
  close $names
  set open_nets {}
  set outside {}
  foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
      lappend open_nets $name
      continue
    }
    foreach wire_step [wire_steps $wire] {
      lassign $wire_step kind x y
      if {$kind eq "point" && ($x < $cut_x1 + $inner || $x > $cut_x2 - $inner ||
          $y < $cut_y1 + $inner || $y > $cut_y2 - $inner)} {
        lappend outside $name
        break
      }
    }
  }

  # Count the markers
  # The base's markers stay where the ECO did not route, so its report
  # comes first in the stage's report, which top_finish.tcl counts.
  set report [open $scratch/route_drc_1.rpt]
  set text [read $report]
  close $report
  set eco_markers [regexp -all -line {^violation type} $text]
  set base_markers 0
  set merged [open $reports/5_3_eco_drc.rpt w]
  if {[file exists $base_dir/reports/5_3_eco_drc.rpt]} {
    set base_report [open $base_dir/reports/5_3_eco_drc.rpt]
    set base_text [read $base_report]
    close $base_report
    set base_markers [regexp -all -line {^violation type} $base_text]
    puts -nonewline $merged $base_text
  }
  puts -nonewline $merged $text
  close $merged

  set summary [open $reports/eco_summary.txt a]
  foreach channel [list stdout $summary] {
    puts $channel "eco: nets routed [expr {[llength $changed] - [llength $open_nets]}] of [llength $changed],\
      markers from the ECO's route $eco_markers, from the base's $base_markers,\
      wires outside the cut [llength $outside]"
  }
  close $summary
  if {[llength $open_nets] > 0 || [llength $outside] > 0 || $eco_markers > 0} {
    write_db $eco_dir/5_3_eco_failed.odb
    error "eco: [llength $open_nets] changed nets unrouted ([lrange $open_nets 0 9]),\
      [llength $outside] routed outside the cut ([lrange $outside 0 9]), $eco_markers markers;\
      the database is in 5_3_eco_failed.odb"
  }
  write_db $eco_dir/5_3_eco.odb
  progress "wrote $eco_dir/5_3_eco.odb"
  exit
}

# Time the patched top on the flow's extraction
# The extraction is that of extract.tcl and top_finish.tcl, in a session
# that writes no database, since extraction drops the router's patches.
if {$step eq "timing"} {
  read_db $eco_dir/5_3_eco.odb
  set ::clock_tree_built 1
  read_sdc $::env(IDWT_ROOT)/flow/sdc/ijiraq_idwt.sdc
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $eco_dir/5_3_eco.spef
  foreach scene {slow fast} {
    read_spef -corner $scene $eco_dir/5_3_eco.spef
  }
  progress "extracted"

  set names [open $scratch/patch_cells.txt]
  set patch_cells [split [string trim [read $names]] \n]
  close $names
  report_paths "changed paths, routed and extracted" [cell_pins $patch_cells] $reports/eco_timing.txt
  set summary [open $reports/eco_summary.txt a]
  foreach scene {slow fast} {
    set line [format "eco: whole top at %s, routed and extracted: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
      $scene {*}[scene_slack $scene]]
    foreach channel [list stdout $summary] {
      puts $channel $line
    }
  }
  close $summary
  progress "timed"
  exit
}

# Read the base's final top with its extraction
# The base's parasitics serve every net that the patch leaves alone. The
# fill goes, since it is most of the top's cells, and top_finish.tcl puts
# it back under the same names wherever the patch leaves a gap as it was.
read_db $base_dir/final.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
remove_fillers
set ::clock_tree_built 1
read_sdc $::env(IDWT_ROOT)/flow/sdc/ijiraq_idwt.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
source $platform/setRC.tcl
estimate_parasitics -placement
foreach scene {slow fast} {
  read_spef -corner $scene $base_dir/final.spef
}
set summary [open $reports/eco_summary.txt a]
foreach scene {slow fast} {
  set line [format "eco: whole base at %s, routed and extracted: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
    $scene {*}[scene_slack $scene]]
  foreach channel [list stdout $summary] {
    puts $channel $line
  }
}
close $summary
progress "read $base_dir/final.odb and its parasitics"

# Read the ECO netlist
# Only the arbiter changes, so its module, the modules below it and its
# instance in the top are read. Attributes go first, since they can hold
# semicolons.
set unit u_arbiter
set unit_module idwt_staging_arbiter
set source [open $eco_dir/1_synth.v]
set netlist "\n[read $source]"
close $source
regsub -all {\(\*.*?\*\)} $netlist {} netlist

proc module_text {name} {
  global netlist
  set start [string first "\nmodule $name\(" $netlist]
  if {$start < 0} {
    error "eco: no module $name in the ECO netlist"
  }
  return [string range $netlist $start [string first "\nendmodule" $netlist $start]]
}

proc net_name {token} {
  set token [string trim $token]
  if {[string index $token 0] eq "\\"} {
    set token [string range $token 1 end]
  }
  return [string trim $token]
}

# Ports as bits in order, and cells with their connections as written
proc read_module {name} {
  set ports {}
  set cells {}
  foreach statement [split [module_text $name] ";"] {
    set statement [string trim $statement]
    if {[regexp {^(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$} $statement - direction - high low port]} {
      set port [net_name $port]
      if {$high eq ""} {
        dict set ports $port [list $direction $port]
      } else {
        set bits {}
        for {set bit $high} {$bit >= $low} {incr bit -1} {
          lappend bits "$port\[$bit\]"
        }
        dict set ports $port [list $direction $bits]
      }
    } elseif {[regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement - type cell pins]} {
      if {$type in {module wire reg assign}} {
        continue
      }
      set connections {}
      foreach {- pin value} [regexp -all -inline {\.(\w+)\(((?:[^()])*)\)} $pins] {
        lappend connections $pin [string trim $value]
      }
      lappend cells [list $type [net_name $cell] $connections]
    }
  }
  return [list $ports $cells]
}

# Expand a port's connection to bits, most significant first
proc connection_bits {value width} {
  if {[string index $value 0] eq "\{"} {
    return [lmap bit [split [string trim $value "{} "] ","] {net_name $bit}]
  }
  set value [net_name $value]
  if {$width == 1} {
    return [list $value]
  }
  set bits {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend bits "$value\[$bit\]"
  }
  return $bits
}

# Flatten a module into library cells, named from the unit down
proc flatten_module {name prefix port_map} {
  global db
  lassign [read_module $name] ports cells
  set flat {}
  foreach cell $cells {
    lassign $cell type cell_name connections
    if {[$db findMaster $type] ne "NULL"} {
      set mapped {}
      foreach {pin value} $connections {
        set net [net_name $value]
        if {[dict exists $port_map $net]} {
          set net [dict get $port_map $net]
        } elseif {$prefix ne ""} {
          set net $prefix$net
        }
        lappend mapped $pin $net
      }
      lappend flat [list $type $prefix$cell_name $mapped]
      continue
    }
    lassign [read_module $type] child_ports
    set child_map {}
    foreach {pin value} $connections {
      set child_bits [lindex [dict get $child_ports $pin] 1]
      foreach child_bit $child_bits net [connection_bits $value [llength $child_bits]] {
        if {[dict exists $port_map $net]} {
          set net [dict get $port_map $net]
        } elseif {$prefix ne ""} {
          set net $prefix$net
        }
        dict set child_map $child_bit $net
      }
    }
    lappend flat {*}[flatten_module $type $prefix$cell_name/ $child_map]
  }
  return $flat
}

lassign [read_module $unit_module] unit_ports
set eco_cells [dict create]
foreach cell [flatten_module $unit_module "" {}] {
  dict set eco_cells [lindex $cell 1] [lrange $cell 0 end]
}

# Map the unit's port bits to the top's nets
lassign [read_module ijiraq_idwt] - top_cells
set port_net [dict create]
set port_direction [dict create]
foreach cell $top_cells {
  lassign $cell type cell_name connections
  if {$cell_name ne $unit} {
    continue
  }
  foreach {port value} $connections {
    lassign [dict get $unit_ports $port] direction bits
    foreach bit $bits net [connection_bits $value [llength $bits]] {
      dict set port_net $bit $net
      dict set port_direction $bit $direction
    }
  }
}
if {[dict size $port_net] == 0} {
  error "eco: no instance $unit of $unit_module in the ECO's top"
}
unset netlist
progress "ECO netlist: [dict size $eco_cells] cells in $unit, [dict size $port_net] port bits"

# Cell functions
# Each output pin's Liberty function becomes a Tcl expression on words of
# patterns, one bit for each pattern.
set patterns 16384
set mask [expr {(1 << $patterns) - 1}]
set cell_functions [dict create]
proc cell_function {master} {
  global cell_functions
  if {![dict exists $cell_functions $master]} {
    set outputs {}
    foreach port [get_lib_pins -of_objects [lindex [get_lib_cells */$master] 0]] {
      if {[get_property $port direction] ne "output"} {
        continue
      }
      set function [$port function]
      set expression [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$value(&)}]
      set expression [regsub -all {\m1\M} $expression {$::mask}]
      dict set outputs [get_name $port] [list $function "(([string map {! ~ * & + |} $expression]) & \$::mask)"]
    }
    dict set cell_functions $master $outputs
  }
  return [dict get $cell_functions $master]
}

# A register's output reads its state, inverted on QN
proc register_output {master pin} {
  set function [lindex [dict get [cell_function $master] $pin] 0]
  if {$function eq "IQN"} {
    return 1
  } elseif {$function eq "IQ"} {
    return 0
  }
  return -1
}
proc is_register {master} {
  dict for {pin entry} [cell_function $master] {
    if {[register_output $master $pin] >= 0} {
      return 1
    }
  }
  return 0
}
proc register_key {name} {
  return [lindex [split [string map {\\ {}} $name] \$] 0]
}

# Random patterns
# Every port bit and register of the unit gets a word of its own, the same
# on both sides.
expr {srand(20240)}
set leaf_words [dict create]
proc leaf_word {key} {
  global leaf_words patterns mask
  if {![dict exists $leaf_words $key]} {
    set word 0
    for {set bit 0} {$bit < $patterns} {incr bit 30} {
      set word [expr {($word << 30) | int(rand() * 1073741824)}]
    }
    dict set leaf_words $key [expr {$word & $mask}]
  }
  return [dict get $leaf_words $key]
}

# ECO side
# Drivers and loads of every net in the unit, and its registers by name
set eco_driver [dict create]
set eco_loads [dict create]
set eco_registers [dict create]
dict for {name cell} $eco_cells {
  lassign $cell type - connections
  set outputs [cell_function $type]
  foreach {pin net} $connections {
    if {[dict exists $outputs $pin]} {
      dict set eco_driver $net [list $name $pin]
    } else {
      dict lappend eco_loads $net [list $name $pin]
    }
  }
  if {[is_register $type]} {
    dict set eco_registers [register_key $name] $name
  }
}

# Evaluate the unit's nets, with the registers named in cleared at zero
proc eco_simulate {cleared} {
  global eco_driver eco_cells port_direction
  set values [dict create]
  set pending [dict keys $eco_driver]
  foreach {port direction} $port_direction {
    if {$direction eq "input"} {
      dict set values $port [leaf_word port:$port]
    }
  }
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    if {[dict exists $values $net]} {
      set pending [lrange $pending 0 end-1]
      continue
    }
    if {![dict exists $eco_driver $net]} {
      error "eco: ECO net $net has no driver"
    }
    lassign [dict get $eco_driver $net] name pin
    lassign [dict get $eco_cells $name] type - connections
    set inverted [register_output $type $pin]
    if {$inverted >= 0} {
      set key [register_key $name]
      set state [expr {$key in $cleared ? 0 : [leaf_word reg:$key]}]
      dict set values $net [expr {$inverted ? $state ^ $::mask : $state}]
      set pending [lrange $pending 0 end-1]
      continue
    }
    set missing {}
    foreach {input other} $connections {
      if {$input ne $pin && ![dict exists $values $other]} {
        lappend missing $other
      }
    }
    if {[llength $missing] > 0} {
      lappend pending {*}$missing
      continue
    }
    array unset value
    foreach {input other} $connections {
      if {$input ne $pin} {
        set value($input) [dict get $values $other]
      }
    }
    dict for {output entry} [cell_function $type] {
      if {[dict exists $connections $output]} {
        dict set values [dict get $connections $output] [expr [lindex $entry 1]]
      }
    }
    set pending [lrange $pending 0 end-1]
  }
  return $values
}

# Base side
# The unit's logic in the database is traced back from its registers and
# output ports to its input ports and registers. Repair buffers and hold
# buffers lie on the way, whatever their names.
proc plain {name} {
  return [string map {\\ {}} $name]
}
proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}
set port_of_net [dict create]
dict for {port net_name} $port_net {
  set net [find_net $net_name]
  if {$net eq "NULL"} {
    error "eco: the top's net $net_name for $unit/$port is not in the database"
  }
  dict set port_of_net [plain [$net getName]] $port
}

set unit_registers [dict create]
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[string match $unit/* $name] && [is_register [[$inst getMaster] getName]]} {
    dict set unit_registers [string range [register_key $name] [string length $unit/] end] $inst
  }
}

# Registers that the ECO adds
set new_registers {}
foreach key [dict keys $eco_registers] {
  if {![dict exists $unit_registers $key]} {
    lappend new_registers $key
  }
}
set eco_values [eco_simulate {}]
set eco_cleared [eco_simulate $new_registers]
progress "[dict size $eco_registers] registers in the ECO's $unit and [dict size $unit_registers] in the base's,\
  new: $new_registers"

set cone_cells [dict create]
set cone_order {}
set base_leaves [dict create]
set base_nets [dict create]
proc trace_net {net} {
  global cone_cells cone_order base_leaves base_nets port_of_net port_direction unit
  set name [plain [$net getName]]
  if {[dict exists $base_nets $name]} {
    return $name
  }
  dict set base_nets $name $net
  if {[dict exists $port_of_net $name] && [dict get $port_direction [dict get $port_of_net $name]] eq "input"} {
    dict set base_leaves $name [list port [dict get $port_of_net $name]]
    return $name
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    error "eco: base net $name has no driving cell"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set pin [[$driver getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    error "eco: base net $name comes from the block [$inst getName]"
  }
  set inverted [register_output $master $pin]
  if {$inverted >= 0} {
    set key [register_key [$inst getName]]
    if {![string match $unit/* $key]} {
      error "eco: base net $name comes from the register $key outside $unit"
    }
    dict set base_leaves $name [list register [string range $key [string length $unit/] end] $inverted]
    return $name
  }
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs [$mterm getName] [plain [[$iterm getNet] getName]]
    } else {
      lappend inputs [$mterm getName] [trace_net [$iterm getNet]]
    }
  }
  set cell_name [plain [$inst getName]]
  if {![dict exists $cone_cells $cell_name]} {
    dict set cone_cells $cell_name [list $master $inputs $outputs $inst]
    lappend cone_order $cell_name
  }
  return $name
}

# Trace the cone from the sinks
set sink_list {}
foreach key [dict keys $eco_registers] {
  if {$key in $new_registers} {
    continue
  }
  set eco_name [dict get $eco_registers $key]
  set eco_d [dict get [lindex [dict get $eco_cells $eco_name] 2] D]
  set inst [dict get $unit_registers $key]
  lappend sink_list [list $key [trace_net [[$inst findITerm D] getNet]] $eco_d [$inst findITerm D]]
}
dict for {port direction} $port_direction {
  if {$direction eq "output"} {
    lappend sink_list [list $port [trace_net [find_net [dict get $port_net $port]]] $port NULL]
  }
}

# Compile the cone
# Nets get numbers, and each cell a procedure that sets its outputs in the
# array v from its inputs, so that the cone can be run again from any net.
set net_id [dict create]
set net_names {}
proc number {name} {
  global net_id net_names
  if {![dict exists $net_id $name]} {
    dict set net_id $name [llength $net_names]
    lappend net_names $name
  }
  return [dict get $net_id $name]
}
set cell_count [llength $cone_order]
set readers [dict create]
set driven_by [dict create]
for {set index 0} {$index < $cell_count} {incr index} {
  lassign [dict get $cone_cells [lindex $cone_order $index]] master inputs outputs
  set pin_value [dict create]
  foreach {pin net} $inputs {
    set id [number $net]
    dict set pin_value $pin "\$v($id)"
    dict lappend readers $id $index
  }
  set body "upvar 1 v v\n"
  dict for {pin entry} [cell_function $master] {
    if {![dict exists $outputs $pin]} {
      continue
    }
    set id [number [dict get $outputs $pin]]
    dict set driven_by $id $index
    set expression {}
    foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[^A-Za-z_]+} [lindex $entry 0]] {
      if {[dict exists $pin_value $token]} {
        append expression [dict get $pin_value $token]
      } else {
        append expression [string map {! ~ * & + | 1 $::mask} $token]
      }
    }
    append body "set v($id) \[expr {($expression) & \$::mask}\]\n"
  }
  proc cone_cell_$index {} $body
}
set leaf_ids [dict create]
dict for {name leaf} $base_leaves {
  lassign $leaf kind key inverted
  if {$kind eq "port"} {
    set word [leaf_word port:$key]
  } else {
    set word [leaf_word reg:$key]
    if {$inverted} {
      set word [expr {$word ^ $mask}]
    }
  }
  dict set leaf_ids [number $name] $word
}

# Run the whole cone with some nets held at given words
proc run_cone {forced} {
  global leaf_ids cell_count
  upvar 1 v v
  array unset v
  array set v $leaf_ids
  dict for {id word} $forced {
    set v($id) $word
  }
  for {set index 0} {$index < $cell_count} {incr index} {
    cone_cell_$index
    foreach id [cone_outputs $index] {
      if {[dict exists $forced $id]} {
        set v($id) [dict get $forced $id]
      }
    }
  }
}
set cone_outputs_of [dict create]
dict for {id index} $driven_by {
  dict lappend cone_outputs_of $index $id
}
proc cone_outputs {index} {
  global cone_outputs_of
  return [dict get $cone_outputs_of $index]
}

# Cells downstream of a net, in the cone's order
set downstream_cells [dict create]
proc downstream {id} {
  global readers driven_by downstream_cells
  if {![dict exists $downstream_cells $id]} {
    set seen [dict create]
    set queue [list $id]
    while {[llength $queue] > 0} {
      set queue [lassign $queue net]
      if {![dict exists $readers $net]} {
        continue
      }
      foreach index [dict get $readers $net] {
        if {![dict exists $seen $index]} {
          dict set seen $index 1
          lappend queue {*}[cone_outputs $index]
        }
      }
    }
    dict set downstream_cells $id [lsort -integer [dict keys $seen]]
  }
  return [dict get $downstream_cells $id]
}

# Patterns in which a next state or output differs from the ECO's
proc wrong_patterns {} {
  global sink_ids sink_words
  upvar 1 v v
  set wrong 0
  foreach id $sink_ids word $sink_words {
    set wrong [expr {$wrong | ($v($id) ^ $word)}]
  }
  return $wrong
}
proc ones {word} {
  return [string length [string map {0 {}} [format %llb $word]]]
}

# Sinks: next states of the unit's registers and the output ports
set sinks {}
set sink_ids {}
set sink_words {}
foreach sink $sink_list {
  lassign $sink key base_net eco_net
  lappend sinks $key
  lappend sink_ids [number $base_net]
  lappend sink_words [dict get $eco_values $eco_net]
}
run_cone {}
array set base_v [array get v]
set changed_sinks 0
foreach id $sink_ids word $sink_words {
  if {$v($id) != $word} {
    incr changed_sinks
  }
}
progress "base side: [dict size $cone_cells] cells in the cone, [llength $sinks] next states and outputs,\
  $changed_sinks changed"

# Match the ECO's nets with the base's
# A net matches when a base net carries the same word. A net that the new
# registers change has its old form where they are cleared, and a base net
# that carries the old form is where the ECO may depart from the base.
set base_by_word [dict create]
foreach {id word} [array get base_v] {
  dict lappend base_by_word $word $id
}
set matched [dict create]
set old_form [dict create]
set changed_eco [dict create]
dict for {net word} $eco_values {
  if {[dict exists $base_by_word $word]} {
    dict set matched $net [dict get $base_by_word $word]
  }
  set cleared [dict get $eco_cleared $net]
  if {$cleared != $word} {
    dict set changed_eco $net 1
    if {$cleared != 0 && $cleared != $mask} {
      dict lappend old_form $cleared [list $net 0]
      dict lappend old_form [expr {$cleared ^ $mask}] [list $net 1]
    }
  }
}

proc eco_inputs {net} {
  global eco_driver eco_cells
  if {![dict exists $eco_driver $net]} {
    return {}
  }
  lassign [dict get $eco_driver $net] name pin
  lassign [dict get $eco_cells $name] type - connections
  if {[register_output $type $pin] >= 0} {
    return {}
  }
  set inputs {}
  foreach {input other} $connections {
    if {$input ne $pin} {
      lappend inputs $other
    }
  }
  return $inputs
}

# Cells that an ECO net needs from the ECO netlist
proc eco_cone {net} {
  global matched new_registers eco_driver eco_cells
  set cells [dict create]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue other]
    if {[dict exists $matched $other] || ![dict exists $eco_driver $other]} {
      continue
    }
    set name [lindex [dict get $eco_driver $other] 0]
    if {[dict exists $cells $name]} {
      continue
    }
    dict set cells $name 1
    lappend queue {*}[eco_inputs $other]
  }
  return [dict keys $cells]
}

# Candidate changes
# A base net that carries the old form of a changed ECO net may take that
# net, or its inverse. So may the inputs of its driving cell, where the old
# form combines them with other signals.
set candidates [dict create]
foreach {id word} [array get base_v] {
  if {![dict exists $old_form $word]} {
    continue
  }
  foreach choice [dict get $old_form $word] {
    lassign $choice eco_net inverted
    dict set candidates [list $id $eco_net $inverted] 1
    if {[dict exists $driven_by $id]} {
      lassign [dict get $cone_cells [lindex $cone_order [dict get $driven_by $id]]] - inputs
      foreach {pin input} $inputs {
        foreach flip {0 1} {
          dict set candidates [list [number $input] $eco_net $flip] 1
        }
      }
    }
  }
}
progress "[dict size $matched] ECO nets match the base, [dict size $changed_eco] change,\
  [dict size $candidates] candidate changes"

# Choose the changes
# Each round takes the candidate that puts right the most patterns without
# making any pattern wrong, the one needing fewer ECO cells on a tie, until
# every next state and output agrees.
set forced [dict create]
set points {}
run_cone $forced
set wrong [wrong_patterns]
while {$wrong != 0} {
  set best {}
  set best_score 0
  set best_cost 0
  dict for {candidate -} $candidates {
    lassign $candidate id eco_net inverted
    if {[dict exists $forced $id]} {
      continue
    }
    array set saved [array get v]
    set v($id) [expr {[dict get $eco_values $eco_net] ^ ($inverted ? $mask : 0)}]
    foreach index [downstream $id] {
      cone_cell_$index
      foreach output [cone_outputs $index] {
        if {[dict exists $forced $output]} {
          set v($output) [dict get $forced $output]
        }
      }
    }
    set now [wrong_patterns]
    array set v [array get saved]
    if {($now & ~$wrong) != 0} {
      continue
    }
    set score [ones [expr {$wrong & ~$now}]]
    set cost [expr {[llength [eco_cone $eco_net]] + $inverted}]
    if {$score > $best_score || ($score == $best_score && $score > 0 && $cost < $best_cost)} {
      set best $candidate
      set best_score $score
      set best_cost $cost
    }
  }
  if {$best eq {}} {
    error "eco: no candidate change puts right the [ones $wrong] patterns that still differ"
  }
  lassign $best id eco_net inverted
  dict set forced $id [expr {[dict get $eco_values $eco_net] ^ ($inverted ? $mask : 0)}]
  lappend points $best
  run_cone $forced
  set wrong [wrong_patterns]
  puts "eco: [lindex $net_names $id] takes [expr {$inverted ? "the inverse of " : ""}]$eco_net,\
    $best_score patterns put right, [ones $wrong] left"
}
progress "[llength $points] change points, all [llength $sinks] next states and outputs agree"

# Truth table of a function string over the given pins
proc truth_table {function pins} {
  set count [llength $pins]
  set size [expr {1 << $count}]
  set table_mask [expr {(1 << $size) - 1}]
  set columns [dict create]
  set index 0
  foreach pin $pins {
    set column 0
    for {set row 0} {$row < $size} {incr row} {
      if {($row >> $index) & 1} {
        set column [expr {$column | (1 << $row)}]
      }
    }
    dict set columns $pin $column
    incr index
  }
  set expression {}
  foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[^A-Za-z_]+} $function] {
    if {[dict exists $columns $token]} {
      append expression [dict get $columns $token]
    } else {
      append expression [string map [list ! ~ * & + | 1 $table_mask] $token]
    }
  }
  return [expr "($expression) & $table_mask"]
}

# Signal pins of a master, inputs sorted, and its single output
proc signal_pins {master} {
  set inputs {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      lappend outputs [$mterm getName]
    } else {
      lappend inputs [$mterm getName]
    }
  }
  return [list [lsort $inputs] $outputs]
}

# Combinational masters of one output with a LEF view, by pins and table
set master_tables [dict create]
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {[$master getType] ne "CORE" || [llength [get_lib_cells -quiet */$name]] == 0 || [is_register $name]} {
      continue
    }
    lassign [signal_pins $master] inputs outputs
    if {[llength $outputs] != 1 || [llength $inputs] == 0 || [llength $inputs] > 6} {
      continue
    }
    set function [lindex [dict get [cell_function $name] [lindex $outputs 0]] 0]
    if {$function eq ""} {
      continue
    }
    dict lappend master_tables [list $inputs $outputs [truth_table $function $inputs]] $master
  }
}
proc table_of {master} {
  lassign [signal_pins $master] inputs outputs
  return [list $inputs $outputs [truth_table [lindex [dict get [cell_function [$master getName]] [lindex $outputs 0]] 0] $inputs]]
}

# Master of the inverse function with the same pins, in the same threshold
# voltage where one exists
proc inverse_master {master} {
  global master_tables
  lassign [table_of $master] inputs outputs table
  set table [expr {$table ^ ((1 << (1 << [llength $inputs])) - 1)}]
  set key [list $inputs $outputs $table]
  if {![dict exists $master_tables $key]} {
    return NULL
  }
  set flavour [lindex [split [$master getName] _] end]
  set choices [lsort -command [list by_width [$master getWidth]] [dict get $master_tables $key]]
  foreach choice $choices {
    if {[lindex [split [$choice getName] _] end] eq $flavour} {
      return $choice
    }
  }
  return [lindex $choices 0]
}
proc by_width {width a b} {
  expr {abs([$a getWidth] - $width) - abs([$b getWidth] - $width)}
}

# Base nets that can feed the new logic
# The logic behind a change point may only use base nets that the change
# leaves as they are, or it would close a loop. The new registers' next
# states may use any base net that carries the ECO's word once the change is
# made, since a register lies between.
array set post_v [array get v]
set moved_ids [dict create]
dict for {id word} $forced {
  foreach index [downstream $id] {
    foreach output [cone_outputs $index] {
      dict set moved_ids $output 1
    }
  }
}
set before_by_word [dict create]
set after_by_word [dict create]
foreach {id word} [array get base_v] {
  if {![dict exists $moved_ids $id]} {
    dict lappend before_by_word $word $id
  }
}
foreach {id word} [array get post_v] {
  if {![dict exists $forced $id]} {
    dict lappend after_by_word $word $id
  } elseif {[dict exists $leaf_ids $id]} {
    dict lappend after_by_word [dict get $leaf_ids $id] $id
  }
}

# Spare cells
# A spare is a dont_touch gate whose signal inputs all come from tie cells
# and whose output drives nothing, or a register whose data input comes
# from a tie cell.
proc tie_driven {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [string match TIE* [[[$iterm getInst] getMaster] getName]]
    }
  }
  return 0
}
set spare_gates {}
set spare_registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match TIE* [$master getName]]} {
    continue
  }
  set spare 1
  set output_loads 0
  set inputs 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} {
        incr output_loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
      }
    } elseif {[$mterm getName] in {CLK SE SI}} {
      continue
    } else {
      incr inputs
      if {![tie_driven [$iterm getNet]]} {
        set spare 0
      }
    }
  }
  if {!$spare || $inputs == 0} {
    continue
  }
  if {[is_register [$master getName]]} {
    lappend spare_registers $inst
  } elseif {[$inst isDoNotTouch] && $output_loads == 0} {
    lappend spare_gates $inst
  }
}
set spare_x 0
set spare_y 0
foreach inst $spare_gates {
  lassign [$inst getLocation] x y
  incr spare_x $x
  incr spare_y $y
}
if {[llength $spare_gates] == 0 || [llength $spare_registers] < [llength $new_registers]} {
  error "eco: [llength $spare_gates] spare gates and [llength $spare_registers] spare registers found"
}
set spare_x [expr {$spare_x / [llength $spare_gates]}]
set spare_y [expr {$spare_y / [llength $spare_gates]}]
progress "[llength $spare_gates] spare gates and [llength $spare_registers] spare registers, the gates around\
  [format "%.1f %.1f um" [expr {double($spare_x) / $dbu}] [expr {double($spare_y) / $dbu}]]"

# Loads that a change point hands over to the patch
set sink_iterms [dict create]
foreach sink $sink_list {
  set iterm [lindex $sink 3]
  if {$iterm ne "NULL"} {
    dict set sink_iterms $iterm 1
  }
}
proc cone_loads {net} {
  global cone_cells sink_iterms
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ([dict exists $cone_cells [plain [[$iterm getInst] getName]]] ||
        [dict exists $sink_iterms $iterm])} {
      lappend loads $iterm
    }
  }
  return $loads
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Time the paths that the patch will change, on the base
set point_loads {}
foreach point $points {
  lappend point_loads {*}[cone_loads [dict get $base_nets [lindex $net_names [lindex $point 0]]]]
}
set report_file $reports/eco_timing.txt
file delete $report_file
set pins [lmap iterm $point_loads {sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
report_paths "changed paths before the patch, on the base" [lsearch -all -inline -not -exact $pins NULL] $report_file

# Pair the new registers with the spare registers nearest the change
# The new registers feed the change points, so each takes the free spare
# register nearest the middle of the loads that the change points hand over.
set load_x 0
set load_y 0
foreach iterm $point_loads {
  lassign [centre [$iterm getInst]] x y
  incr load_x $x
  incr load_y $y
}
set load_centre [list [expr {$load_x / [llength $point_loads]}] [expr {$load_y / [llength $point_loads]}]]
set free_registers [lsort -command {apply {{a b} {
  expr {[manhattan [centre $a] $::load_centre] - [manhattan [centre $b] $::load_centre]}
}}} $spare_registers]
set register_spare [dict create]
set register_masters [dict create]
foreach key [lsort $new_registers] {
  set free_registers [lassign $free_registers inst]
  dict set register_spare $key $inst
  dict set register_masters [$inst getName] [[$inst getMaster] getName]
}

# Inverter for polarity, the spares' own where they have one
set inverter_master NULL
foreach inst $spare_gates {
  if {[table_of [$inst getMaster]] eq {A Y 1}} {
    set inverter_master [$inst getMaster]
  }
}
if {$inverter_master eq "NULL"} {
  set inverter_master [$db findMaster INVx1_ASAP7_75t_L]
}

# Build an ECO net on the base
# A net is taken from the base where one carries its word (the copy nearest
# the gate's anchor), from a spare register where a new register drives it,
# and otherwise its driving cell is copied from the ECO netlist, with
# buffers left out and an inverse asked for by the cell of the inverse
# function. A handle is either net:NAME of the base or new:N of the patch.
set gates {}
set built [dict create]
proc nearest_net {ids} {
  global net_names base_nets anchor
  set best {}
  set best_distance {}
  foreach id $ids {
    set name [lindex $net_names $id]
    set distance 0
    foreach iterm [[dict get $base_nets $name] getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1])}]
      }
    }
    if {$best eq {} || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return net:$best
}
proc add_gate {master inputs eco_cell} {
  global gates anchor
  set handle new:[llength $gates]
  lappend gates [list $master $inputs $handle $eco_cell $anchor]
  return $handle
}
proc build {net inverted mode} {
  global built eco_values mask before_by_word after_by_word eco_driver eco_cells new_registers \
    register_spare inverter_master db
  set key [list $net $inverted $mode]
  if {[dict exists $built $key]} {
    return [dict get $built $key]
  }
  set word [expr {[dict get $eco_values $net] ^ ($inverted ? $mask : 0)}]
  set by_word [expr {$mode eq "before" ? $before_by_word : $after_by_word}]
  if {[dict exists $by_word $word]} {
    set handle [nearest_net [dict get $by_word $word]]
  } elseif {[dict exists $by_word [expr {$word ^ $mask}]]} {
    set handle [add_gate $inverter_master [list A [nearest_net [dict get $by_word [expr {$word ^ $mask}]]]] {}]
  } else {
    lassign [dict get $eco_driver $net] name pin
    lassign [dict get $eco_cells $name] type - connections
    set master [$db findMaster $type]
    set key_name [register_key $name]
    if {$key_name in $new_registers} {
      set spare [dict get $register_spare $key_name]
      set handle net:[plain [[[$spare findITerm $pin] getNet] getName]]
      if {$inverted} {
        set handle [add_gate $inverter_master [list A $handle] {}]
      }
    } elseif {[lrange [table_of $master] 0 0] eq {A} && [lindex [table_of $master] 2] == 2} {
      set handle [build [dict get $connections A] $inverted $mode]
    } else {
      if {$inverted} {
        set inverse [inverse_master $master]
        if {$inverse ne "NULL"} {
          set master $inverse
          set inverted 0
        }
      }
      set inputs {}
      foreach {input other} $connections {
        if {$input ne $pin} {
          lappend inputs $input [build $other 0 $mode]
        }
      }
      set handle [add_gate $master $inputs $name]
      if {$inverted} {
        set handle [add_gate $inverter_master [list A $handle] {}]
      }
    }
  }
  dict set built $key $handle
  return $handle
}

# Build the change points and the new registers' next states
# While a gate is built, its anchor is where its logic goes: the middle of
# the loads that a change point hands over, or the spare register that it
# feeds. The anchor only picks the nearest of several equal base nets, and
# the gates are placed further down.
set point_handles {}
foreach point $points {
  lassign $point id eco_net inverted
  set x 0
  set y 0
  set loads [cone_loads [dict get $base_nets [lindex $net_names $id]]]
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set anchor [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
  lappend point_handles [build $eco_net $inverted before]
}
set register_inputs [dict create]
foreach key $new_registers {
  set eco_name [dict get $eco_registers $key]
  set anchor [[dict get $register_spare $key] getLocation]
  dict set register_inputs $key [build [dict get [lindex [dict get $eco_cells $eco_name] 2] D] 0 after]
}
# Track the nets whose pins change
set changed_nets [dict create]
proc reconnect {iterm net} {
  global changed_nets
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set changed_nets [$old getName] $old
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    dict set changed_nets [$net getName] $net
  }
}

# Nets of the patch
set patch_nets [dict create]
proc handle_net {handle} {
  global patch_nets block
  lassign [split $handle :] kind name
  if {$kind eq "net"} {
    return [find_net $name]
  }
  if {![dict exists $patch_nets $name]} {
    dict set patch_nets $name [odb::dbNet_create $block eco_write_age_net_$name]
  }
  return [dict get $patch_nets $name]
}

# Placed neighbours of the gates
# A gate's neighbours are the cells that drive its inputs and those that its
# output reaches: the loads that a change point hands over, or a spare
# register's data input. Gates of the patch that feed each other are linked.
set fixed [dict create]
set links [dict create]
for {set index 0} {$index < [llength $gates]} {incr index} {
  dict set fixed $index {}
  dict set links $index {}
}
proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {}
}
for {set index 0} {$index < [llength $gates]} {incr index} {
  foreach {pin input} [lindex $gates $index 1] {
    regexp {^(net|new):(.*)$} $input - kind name
    if {$kind eq "new"} {
      dict lappend links $index $name
      dict lappend links $name $index
    } elseif {[set place [driver_place [find_net $name]]] ne {}} {
      dict lappend fixed $index $place
    }
  }
}
foreach point $points handle $point_handles {
  if {[regexp {^new:(\d+)$} $handle - index]} {
    foreach iterm [cone_loads [dict get $base_nets [lindex $net_names [lindex $point 0]]]] {
      dict lappend fixed $index [centre [$iterm getInst]]
    }
  }
}
dict for {key handle} $register_inputs {
  if {[regexp {^new:(\d+)$} $handle - index]} {
    dict lappend fixed $index [centre [dict get $register_spare $key]]
  }
}

# Wire length from a place to a gate's neighbours
proc wire_length {index place} {
  global fixed links places
  set length 0
  foreach point [dict get $fixed $index] {
    incr length [manhattan $place $point]
  }
  foreach other [dict get $links $index] {
    incr length [manhattan $place [dict get $places $other]]
  }
  return $length
}

# Settle the gates between their neighbours
# Each gate moves to the mean of its neighbours' places, other gates
# included, until no gate moves by more than 10 nm. A gate without a
# placed neighbour starts at the middle of all of them. Gates on spares
# stay where they are.
set places [dict create]
set pinned [dict create]
set all_points [concat {*}[dict values $fixed]]
set middle [list [expr {[tcl::mathop::+ {*}[lmap point $all_points {lindex $point 0}]] / [llength $all_points]}] \
  [expr {[tcl::mathop::+ {*}[lmap point $all_points {lindex $point 1}]] / [llength $all_points]}]]
proc settle {} {
  global gates fixed links places pinned middle dbu
  for {set index 0} {$index < [llength $gates]} {incr index} {
    if {![dict exists $places $index]} {
      dict set places $index $middle
    }
  }
  for {set round 0} {$round < 200} {incr round} {
    set largest 0
    for {set index 0} {$index < [llength $gates]} {incr index} {
      if {[dict exists $pinned $index]} {
        continue
      }
      set points [dict get $fixed $index]
      foreach other [dict get $links $index] {
        lappend points [dict get $places $other]
      }
      if {[llength $points] == 0} {
        continue
      }
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      set largest [expr {max($largest, [manhattan [list $x $y] [dict get $places $index]])}]
      dict set places $index [list $x $y]
    }
    if {$largest <= $dbu / 100} {
      break
    }
  }
}

# Truth tables of masters, kept by name
set master_table [dict create]
proc cached_table {master} {
  global master_table
  set name [$master getName]
  if {![dict exists $master_table $name]} {
    dict set master_table $name [table_of $master]
  }
  return [dict get $master_table $name]
}

# Map the gates onto spares
# A spare of the same function serves as it is, and one with the same pins
# takes the gate's master. A spare serves a gate only when its wires to the
# gate's neighbours are at most IDWT_ECO_SPARE_DETOUR um (10 by default)
# longer than from the gate's settled place, because the changed logic lies
# on the read grant path, which has little room for a detour. The pair with
# the shortest detour goes first, and the other gates then settle again.
set detour_limit [expr {10 * $dbu}]
if {[info exists ::env(IDWT_ECO_SPARE_DETOUR)]} {
  set detour_limit [expr {round($::env(IDWT_ECO_SPARE_DETOUR) * $dbu)}]
}
set free_spares $spare_gates
set placed_gates [dict create]
set swapped {}
set used_spares {}
settle
while {1} {
  set best {}
  for {set index 0} {$index < [llength $gates]} {incr index} {
    if {[dict exists $pinned $index]} {
      continue
    }
    set master [lindex $gates $index 0]
    set own [wire_length $index [dict get $places $index]]
    foreach inst $free_spares {
      set same_function [expr {[cached_table [$inst getMaster]] eq [cached_table $master]}]
      if {!$same_function && [signal_pins [$inst getMaster]] ne [signal_pins $master]} {
        continue
      }
      set detour [expr {[wire_length $index [centre $inst]] - $own}]
      if {$detour > $detour_limit} {
        continue
      }
      if {$best eq {} || $detour < [lindex $best 0] ||
          ($detour == [lindex $best 0] && $same_function && ![lindex $best 3])} {
        set best [list $detour $index $inst $same_function]
      }
    }
  }
  if {$best eq {}} {
    break
  }
  lassign $best detour index inst same_function
  dict set placed_gates $index $inst
  dict set pinned $index 1
  dict set places $index [centre $inst]
  set free_spares [lsearch -all -inline -not -exact $free_spares $inst]
  if {!$same_function} {
    lappend swapped $index
  }
  lappend used_spares [list [$inst getName] [[$inst getMaster] getName] new:$index $detour]
  settle
}

# Row geometry
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set rows [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict lappend rows $y [list $x [expr {$x + [$row getSiteCount] * $site_width}] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows]]
proc row_at {y x1 x2} {
  global rows
  if {[dict exists $rows $y]} {
    foreach row [dict get $rows $y] {
      lassign $row row_x1 row_x2 orient
      if {$x1 >= $row_x1 && $x2 <= $row_x2} {
        return $row
      }
    }
  }
  return {}
}

# Occupancy of the rows
# Every cell blocks the sites under it, macros included. Spans are kept by
# row and by 5 um of x, with the cell's name.
set bin [expr {5 * $dbu}]
set occupied [dict create]
proc note_cell {inst} {
  global row_ys row_height occupied bin
  set box [$inst getBBox]
  set index [expr {max(0, [lsearch -integer -sorted -bisect $row_ys [$box yMin]])}]
  for {} {$index < [llength $row_ys]} {incr index} {
    set y [lindex $row_ys $index]
    if {$y >= [$box yMax]} {
      break
    }
    if {$y + $row_height > [$box yMin]} {
      for {set column [expr {[$box xMin] / $bin}]} {$column <= ([$box xMax] - 1) / $bin} {incr column} {
        dict lappend occupied [list $y $column] [list [$box xMin] [$box xMax] [$inst getName]]
      }
    }
  }
}
foreach inst [$block getInsts] {
  note_cell $inst
}
proc free_span {y x1 x2 ignore} {
  global occupied bin
  if {[row_at $y $x1 $x2] eq {}} {
    return 0
  }
  for {set column [expr {$x1 / $bin}]} {$column <= ($x2 - 1) / $bin} {incr column} {
    if {![dict exists $occupied [list $y $column]]} {
      continue
    }
    foreach span [dict get $occupied [list $y $column]] {
      lassign $span left right name
      if {$name ne $ignore && $left < $x2 && $right > $x1} {
        return 0
      }
    }
  }
  return 1
}

# Wiring over the sites near the patch
# A new cell whose pin lies under another net's M1 or M2 shape can leave
# the router a short that it cannot mend, because that net's wiring is held.
# Such sites cost more below, and clock wiring most, as the tree is frozen.
# Nets are read within 20 um of the given places, and their shapes kept by
# row and by micron of x.
set over_sites [dict create]
set noted_nets [dict create]
proc half_width {layer rule} {
  if {$rule ne "NULL"} {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      return [expr {[$layer_rule getWidth] / 2}]
    }
  }
  return [expr {[$layer getWidth] / 2}]
}
proc wire_boxes {net} {
  set block [$net getBlock]
  set tech [[ord::get_db] getTech]
  set boxes {}
  foreach step [wire_steps [$net getWire]] {
    set values [lassign $step kind]
    switch $kind {
      path {
        lassign $values layer_name - rule_name
        set layer [$tech findLayer $layer_name]
        set rule NULL
        if {$rule_name ne ""} {
          set rule [$block findNonDefaultRule $rule_name]
          if {$rule eq "NULL"} {
            set rule [$tech findNonDefaultRule $rule_name]
          }
        }
        set half [half_width $layer $rule]
        set have_point 0
      }
      point {
        lassign $values x y extension
        if {$extension eq ""} {
          set extension $half
        }
        if {$have_point && ($x != $last_x || $y != $last_y)} {
          if {$y == $last_y} {
            set low [expr {$x < $last_x ? $extension : $last_extension}]
            set high [expr {$x < $last_x ? $last_extension : $extension}]
            lappend boxes [list $layer [expr {min($x, $last_x) - $low}] [expr {$y - $half}] \
              [expr {max($x, $last_x) + $high}] [expr {$y + $half}]]
          } else {
            set low [expr {$y < $last_y ? $extension : $last_extension}]
            set high [expr {$y < $last_y ? $last_extension : $extension}]
            lappend boxes [list $layer [expr {$x - $half}] [expr {min($y, $last_y) - $low}] \
              [expr {$x + $half}] [expr {max($y, $last_y) + $high}]]
          }
        }
        lassign [list $x $y $extension 1] last_x last_y last_extension have_point
      }
      via - tech_via {
        set name [lindex $values 0]
        set via [expr {$kind eq "via" ? [$block findVia $name] : [$tech findVia $name]}]
        foreach box [$via getBoxes] {
          lappend boxes [list [$box getTechLayer] [expr {$last_x + [$box xMin]}] [expr {$last_y + [$box yMin]}] \
            [expr {$last_x + [$box xMax]}] [expr {$last_y + [$box yMax]}]]
        }
        set layer [expr {[$via getTopLayer] eq $layer ? [$via getBottomLayer] : [$via getTopLayer]}]
        set half [half_width $layer $rule]
        set last_extension $half
      }
      rect {
        lassign $values left bottom right top
        lappend boxes [list $layer [expr {$last_x + $left}] [expr {$last_y + $bottom}] \
          [expr {$last_x + $right}] [expr {$last_y + $top}]]
      }
    }
  }
  return $boxes
}
proc note_wiring_near {points} {
  global block dbu row_height over_sites noted_nets
  set reach [expr {20 * $dbu}]
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $noted_nets [$net getName]]} {
      continue
    }
    set box [$net getTermBBox]
    foreach point $points {
      lassign $point x y
      if {[$box xMax] < $x - $reach || [$box xMin] > $x + $reach ||
          [$box yMax] < $y - $reach || [$box yMin] > $y + $reach} {
        continue
      }
      set clock [expr {[$net getSigType] eq "CLOCK"}]
      foreach shape [wire_boxes $net] {
        lassign $shape layer x1 y1 x2 y2
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 2} {
          continue
        }
        for {set row [expr {$y1 / $row_height}]} {$row <= $y2 / $row_height} {incr row} {
          for {set column [expr {$x1 / $dbu}]} {$column <= $x2 / $dbu} {incr column} {
            dict lappend over_sites [list $row $column] [list $x1 $y1 $x2 $y2 $clock]
          }
        }
      }
      dict set noted_nets [$net getName] 1
      incr count
      break
    }
  }
  return $count
}

# Cost of the wiring over a master's pins at a site, in database units
# Each signal shape costs 5 um of distance and each clock shape 1 mm.
set spacing [[[[ord::get_db] getTech] findRoutingLayer 2] getSpacing]
proc pin_cost {master x y orient} {
  global over_sites row_height spacing dbu
  set cost 0
  set height [$master getHeight]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getRoutingLevel] != 1} {
          continue
        }
        set x1 [expr {$x + [$shape xMin] - $spacing}]
        set x2 [expr {$x + [$shape xMax] + $spacing}]
        if {$orient eq "MX"} {
          set y1 [expr {$y + $height - [$shape yMax] - $spacing}]
          set y2 [expr {$y + $height - [$shape yMin] + $spacing}]
        } else {
          set y1 [expr {$y + [$shape yMin] - $spacing}]
          set y2 [expr {$y + [$shape yMax] + $spacing}]
        }
        set row [expr {$y / $row_height}]
        set seen {}
        for {set column [expr {$x1 / $dbu}]} {$column <= $x2 / $dbu} {incr column} {
          if {![dict exists $over_sites [list $row $column]]} {
            continue
          }
          foreach box [dict get $over_sites [list $row $column]] {
            lassign $box left bottom right top clock
            if {$box ni $seen && $left < $x2 && $right > $x1 && $bottom < $y2 && $top > $y1} {
              incr cost [expr {$clock ? 1000 * $dbu : 5 * $dbu}]
              lappend seen $box
            }
          }
        }
      }
    }
  }
  return $cost
}

# Free site nearest a place for a master
# The distance counts the wiring over the cell's pins, as costed above. The
# search widens from 10 um to 40 um.
proc free_site {master place ignore} {
  global rows site_width dbu
  lassign $place anchor_x anchor_y
  set width [$master getWidth]
  foreach reach_um {10 20 40} {
    set reach [expr {$reach_um * $dbu}]
    set best {}
    dict for {y spans} $rows {
      if {abs($y - $anchor_y) > $reach} {
        continue
      }
      foreach row $spans {
        lassign $row row_x1 row_x2 orient
        set first [expr {max($row_x1, $row_x1 + (($anchor_x - $reach - $row_x1) / $site_width) * $site_width)}]
        for {set x $first} {$x < $anchor_x + $reach} {incr x $site_width} {
          set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
          if {$best ne {} && $distance >= [lindex $best 0]} {
            continue
          }
          if {[free_span $y $x [expr {$x + $width}] $ignore]} {
            set cost [expr {$distance + [pin_cost $master $x $y $orient]}]
            if {$best eq {} || $cost < [lindex $best 0]} {
              set best [list $cost $x $y $orient]
            }
          }
        }
      }
    }
    if {$best ne {}} {
      return [lrange $best 1 end]
    }
  }
  error "eco: no free sites for [$master getName] within 40 um of\
    [format "%.1f %.1f um" [expr {double($anchor_x) / $dbu}] [expr {double($anchor_y) / $dbu}]]"
}

# Put a cell of the patch on the free site nearest a place
proc place_near {inst place} {
  lassign [free_site [$inst getMaster] $place [$inst getName]] x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  note_cell $inst
}

# Swap a cell's master where it stands
# A wider master grows to the right, or to the left where the right is
# taken. The cell moves only when neither fits, and the answer says
# whether it moved.
proc swap_in_place {inst master} {
  lassign [$inst getLocation] x y
  set width [$master getWidth]
  set x_left [expr {$x + [[$inst getMaster] getWidth] - $width}]
  if {![$inst swapMaster $master]} {
    error "eco: [$inst getName] does not take [$master getName]"
  }
  return [settle_in_place $inst $x $x_left $y]
}
proc settle_in_place {inst x x_left y} {
  set width [[$inst getMaster] getWidth]
  foreach new_x [list $x $x_left] {
    if {[free_span $y $new_x [expr {$new_x + $width}] [$inst getName]]} {
      $inst setLocation $new_x $y
      note_cell $inst
      return [expr {$new_x != $x}]
    }
  }
  place_near $inst [list $x $y]
  return 1
}

# Note the wiring around the gates' places and the spares
set noted [note_wiring_near [concat [dict values $places] [lmap inst $spare_gates {centre $inst}]]]
progress "wiring of $noted nets noted near the patch"

# Swap the masters of spares that take another function
set moved_cells [dict create]
foreach index $swapped {
  set inst [dict get $placed_gates $index]
  $inst setDoNotTouch 0
  if {[swap_in_place $inst [lindex $gates $index 0]]} {
    dict set moved_cells [$inst getName] 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set changed_nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
}

# Place new cells on the free sites nearest their settled places
set new_cells {}
for {set index 0} {$index < [llength $gates]} {incr index} {
  if {[dict exists $placed_gates $index]} {
    continue
  }
  set inst [odb::dbInst_create $block [lindex $gates $index 0] eco_write_age_$index]
  place_near $inst [dict get $places $index]
  dict set placed_gates $index $inst
  lappend new_cells [$inst getName]
}

# Connect the gates
for {set index 0} {$index < [llength $gates]} {incr index} {
  lassign [lindex $gates $index] master inputs handle
  set inst [dict get $placed_gates $index]
  $inst setDoNotTouch 0
  foreach {pin input} $inputs {
    reconnect [$inst findITerm $pin] [handle_net $input]
  }
  lassign [signal_pins $master] - outputs
  reconnect [$inst findITerm [lindex $outputs 0]] [handle_net $handle]
}

# Hand the change points' loads in the cone to the patch
set moved_loads 0
foreach point $points handle $point_handles {
  set patch_net [handle_net $handle]
  foreach iterm [cone_loads [dict get $base_nets [lindex $net_names [lindex $point 0]]]] {
    reconnect $iterm $patch_net
    incr moved_loads
  }
}

# Connect the new registers' next states to the spare registers
dict for {key handle} $register_inputs {
  reconnect [[dict get $register_spare $key] findITerm D] [handle_net $handle]
}

# Sweep cells of the cone that drive nothing now
set swept 0
set sweeping 1
while {$sweeping} {
  set sweeping 0
  dict for {name cell} $cone_cells {
    set inst [lindex $cell 3]
    if {$inst eq "NULL"} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" &&
          ([llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]] > 0)} {
        set used 1
      }
    }
    if {$used} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        reconnect $iterm NULL
      }
    }
    odb::dbInst_destroy $inst
    dict set cone_cells $name [lreplace $cell 3 3 NULL]
    incr swept
    set sweeping 1
  }
}
progress "patch placed: [expr {[llength $gates] - [llength $new_cells]}] spares used\
  ([llength $swapped] with another master), [llength $new_cells] new cells, $moved_loads loads moved,\
  $swept cells swept"

# Distances of the used spares
# Each used spare is measured to its placed neighbours: a spare gate's are
# those of its gate, and a spare register's are the gates that read it and
# the cell that drives its data input. The detour is the wire length that
# the spare added over the gate's settled place when it was chosen.
proc distances {place neighbours} {
  set x [expr {[tcl::mathop::+ {*}[lmap point $neighbours {lindex $point 0}]] / [llength $neighbours]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $neighbours {lindex $point 1}]] / [llength $neighbours]}]
  set farthest [tcl::mathfunc::max {*}[lmap point $neighbours {manhattan $place $point}]]
  return [list [manhattan $place [list $x $y]] $farthest]
}
set patch_report [open $reports/eco_patch.txt w]
foreach entry $used_spares {
  lassign $entry name master handle detour
  set index [string range $handle 4 end]
  set neighbours [concat [dict get $fixed $index] [lmap other [dict get $links $index] {
    centre [dict get $placed_gates $other]
  }]]
  lassign [distances [centre [$block findInst $name]] $neighbours] middle farthest
  set line [format "eco: spare %s (%s) serves %s: %.1f um from the middle of its %d neighbours, the farthest %.1f um away,\
    detour %+.1f um" $name $master $handle [expr {double($middle) / $dbu}] [llength $neighbours] \
    [expr {double($farthest) / $dbu}] [expr {double($detour) / $dbu}]]
  puts $line
  puts $patch_report $line
}
dict for {key spare} $register_spare {
  set spare_net [[[$spare findITerm QN] getNet] getName]
  set neighbours {}
  for {set index 0} {$index < [llength $gates]} {incr index} {
    if {"net:$spare_net" in [lindex $gates $index 1]} {
      lappend neighbours [centre [dict get $placed_gates $index]]
    }
  }
  lappend neighbours [driver_place [[$spare findITerm D] getNet]]
  lassign [distances [centre $spare] $neighbours] middle farthest
  set line [format "eco: spare register %s (%s) serves %s: %.1f um from the middle of its %d neighbours, the farthest %.1f um away" \
    [$spare getName] [[$spare getMaster] getName] $key [expr {double($middle) / $dbu}] [llength $neighbours] \
    [expr {double($farthest) / $dbu}]]
  puts $line
  puts $patch_report $line
}

# The patch, gate by gate
for {set index 0} {$index < [llength $gates]} {incr index} {
  lassign [lindex $gates $index] master inputs handle eco_cell
  set inst [dict get $placed_gates $index]
  lassign [$inst getLocation] x y
  puts $patch_report [format "%s %s %s (ECO cell %s) is %s at %.1f %.1f um" $handle [$master getName] $inputs \
    $eco_cell [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach point $points handle $point_handles {
  puts $patch_report "change point [lindex $net_names [lindex $point 0]] takes $handle"
}
dict for {key handle} $register_inputs {
  puts $patch_report "register $key is [[dict get $register_spare $key] getName] with D from $handle"
}
close $patch_report

# Time the patch
# The estimator refuses to repair after edits that it did not make
# (EST-0104), so every net is estimated from placement again, and the
# base's extraction is read again over the nets that the patch leaves
# alone. The changed nets' pins no longer match it, so they keep the
# estimate.
proc estimate_nets {nets} {
  foreach net $nets {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net ne "NULL" && $sta_net ne ""} {
      est::estimate_parasitic_net $sta_net
    }
  }
}
estimate_parasitics -placement
foreach scene {slow fast} {
  read_spef -corner $scene $base_dir/final.spef
}
estimate_nets [dict values $changed_nets]
set patch_cells [dict create]
foreach index [dict keys $placed_gates] {
  dict set patch_cells [[dict get $placed_gates $index] getName] 1
}
dict for {key spare} $register_spare {
  dict set patch_cells [$spare getName] 1
}
report_paths "changed paths, patched, changed nets estimated" [cell_pins [dict keys $patch_cells]] $report_file

# Repair the patch
# Every other cell and every unchanged net are dont_touch while repair
# runs, so that it sizes and buffers only the patch and its nets. The
# flags are cleared again before anything is written.
set held_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $patch_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $changed_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set before [dict create]
foreach name [dict keys $patch_cells] {
  set inst [$block findInst $name]
  dict set before $name [list [[$inst getMaster] getName] [$inst getLocation] \
    [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}}]]
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use {SDFHx2_ASAP7_75t_* SDFHx3_ASAP7_75t_* SDFHx4_ASAP7_75t_*}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10 -skip_buffer_removal
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 6 -max_buffer_percent 5
set_dont_use {HB*xp67_ASAP7_75t_*}

# Cells that repair added are the only others without the flag
set repair_cells {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] && ![dict exists $patch_cells [$inst getName]]} {
    lappend repair_cells $inst
  }
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Legalize what repair changed
# A resized cell stays where it stands if it fits, and an added cell goes
# to the free site nearest the place that repair gave it.
set resized {}
dict for {name was} $before {
  set inst [$block findInst $name]
  lassign $was master location nets
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized $name
    lassign $location x y
    set x_left [expr {$x + [[$db findMaster $master] getWidth] - [[$inst getMaster] getWidth]}]
    if {[settle_in_place $inst $x $x_left $y]} {
      dict set moved_cells $name 1
    }
  }
  foreach iterm [$inst getITerms] old_net $nets {
    set new_net [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
    if {$new_net ne $old_net || $name in $resized} {
      foreach net_name [list $old_net $new_net] {
        if {$net_name ne "" && [set net [$block findNet $net_name]] ne "NULL"} {
          dict set changed_nets $net_name $net
        }
      }
    }
  }
}
note_wiring_near [lmap inst $repair_cells {$inst getLocation}]
foreach inst $repair_cells {
  place_near $inst [$inst getLocation]
  dict set patch_cells [$inst getName] 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set changed_nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
}
estimate_nets [dict values $changed_nets]
progress "repaired: [llength $repair_cells] cells added, [llength $resized] resized, [dict size $moved_cells] moved"
report_paths "changed paths, repaired, changed nets estimated" [cell_pins [dict keys $patch_cells]] $report_file

# Unroute the changed nets
# Their old wiring goes, and eco_route.tcl routes them within a window
# that covers every pin of a changed net.
set routed_nets [dict create]
set window_x1 {}
dict for {name net} $changed_nets {
  if {[$block findNet $name] eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  dict set routed_nets $name $net
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {$window_x1 eq {}} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] window_x1 window_y1 window_x2 window_y2
    }
    set window_x1 [expr {min($window_x1, [$box xMin])}]
    set window_y1 [expr {min($window_y1, [$box yMin])}]
    set window_x2 [expr {max($window_x2, [$box xMax])}]
    set window_y2 [expr {max($window_y2, [$box yMax])}]
  }
}

# Figures for the frozen check
# A used spare counts as resized when its master differs from the base's.
set added [expr {[llength $new_cells] + [llength $repair_cells]}]
set resized_spares 0
foreach {name master} [concat {*}[lmap entry $used_spares {lrange $entry 0 1}] $register_masters] {
  if {[[[$block findInst $name] getMaster] getName] ne $master} {
    incr resized_spares
  }
}
set summary [open $reports/eco_summary.txt a]
foreach channel [list stdout $summary] {
  puts $channel "eco: [llength $points] change points, [llength $gates] gates, [llength $new_registers] registers on spares"
  puts $channel "eco: cells added $added ([llength $new_cells] for the patch, [llength $repair_cells] by repair),\
    spares used [expr {[llength $gates] - [llength $new_cells]}] ([llength $swapped] with another master)\
    and [dict size $register_spare] spare registers, cells resized $resized_spares, cells moved [dict size $moved_cells],\
    cells swept $swept"
  puts $channel "eco: nets to route [dict size $routed_nets] in a window of\
    [format "%.1f x %.1f um" [expr {double($window_x2 - $window_x1) / $dbu}] [expr {double($window_y2 - $window_y1) / $dbu}]]"
}
close $summary

# Write the repaired block, its cells and the nets to route
write_db $scratch/repaired.odb
set names [open $scratch/patch_cells.txt w]
puts $names [join [lsort [dict keys $patch_cells]] \n]
close $names
set names [open $scratch/pass_1.txt w]
puts $names [join [lsort [dict keys $routed_nets]] \n]
close $names

# Cut the block for the routing session
# The routing session reads the block as DEF with only the cells and nets
# that come within 30 um of the window, since its time and memory grow
# with what it reads.
set margin [expr {30 * $dbu}]
lassign [list [expr {$window_x1 - $margin}] [expr {$window_y1 - $margin}] \
  [expr {$window_x2 + $margin}] [expr {$window_y2 + $margin}]] x1 y1 x2 y2
set cut [open $scratch/cut.txt w]
puts $cut [list $x1 $y1 $x2 $y2]
close $cut
foreach net [$block getNets] {
  set box [$net getTermBBox]
  if {![$net isSpecial] && ![dict exists $routed_nets [$net getName]] &&
      ([$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2)} {
    odb::dbNet_destroy $net
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} {
    odb::dbInst_destroy $inst
  }
}
write_def $scratch/repaired.def
progress "wrote the repaired block"
