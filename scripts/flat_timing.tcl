# Flat timing across both levels

set root [pwd]
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}
set platform $flow_home/platforms/asap7
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set engine_dir [setting FLAT_ENGINE_DIR build/flow/idwt_engine]
set top_dir [setting FLAT_TOP_DIR build/flow/ijiraq_idwt]
set signoff_dir [setting FLAT_SIGNOFF build/signoff]
set out [file normalize [setting FLAT_OUT build/flat_timing]]
set modes {func shift}
set corners {SS FF}
set engines 4

proc say {text} {
  puts "flat_timing: $text"
  flush stdout
}

proc fail {text} {
  say $text
  puts "FLAT TIMING FAIL"
  exit 1
}

# Netlist and parasitics of one level at one corner
proc level_files {dir corner} {
  if {[file exists $dir/layout/final.v]} {
    return [list $dir/layout/final.v $dir/parasitics/$corner.spef]
  }
  if {[file exists $dir/final_$corner.spef]} {
    return [list $dir/final.v $dir/final_$corner.spef]
  }
  return [list $dir/final.v $dir/final.spef]
}

# Session of one mode at one corner
if {[info exists ::env(FLAT_MODE)]} {
  set mode $::env(FLAT_MODE)
  set corner $::env(FLAT_CORNER)
  set session $out/${mode}_$corner
  file mkdir $session $out/liberty
  say "$mode mode at $corner"

  lassign [level_files $engine_dir $corner] engine_netlist engine_spef
  lassign [level_files $top_dir $corner] top_netlist top_spef
  foreach file [list $engine_netlist $engine_spef $top_netlist $top_spef] {
    if {![file exists $file]} {
      fail "missing $file"
    }
  }

  # Read the libraries
  # The cells' Liberty goes first, so that the session's units are ps and
  # fF. OpenSTA lets no rising edge through a clock gate whose ENA or SE is
  # held at 1, because the when condition of its falling arc disables the
  # default arc. The shift mode holds SE at 1, so the sequential libraries are
  # read from copies without that condition.
  foreach vt {LVT RVT SLVT} {
    foreach group {AO OA SIMPLE} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    set original $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    set stream [open $original]
    set text [read $stream]
    close $stream
    set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {!$mended} {
      fail "no clock gate arc to mend in $original"
    }
    set copy $out/liberty/[file tail $original]
    set stream [open $copy w]
    puts -nonewline $stream $text
    close $stream
    read_liberty $copy
  }
  foreach memory {fakeram_256x64 fakeram7_256x256 fakeram7_64x28} {
    read_liberty $platform/lib/NLDM/$memory.lib
  }

  # Link both levels
  say "top netlist $top_netlist"
  say "engine netlist $engine_netlist"
  read_verilog $top_netlist
  read_verilog $engine_netlist
  link_design ijiraq_idwt
  set copies [lsort [lmap cell [get_cells -filter "ref_name == idwt_engine" *] {get_full_name $cell}]]
  if {[llength $copies] != $engines} {
    fail "expected $engines engine instances at the top, found [llength $copies] ($copies)"
  }

  # Read the parasitics, the top's and each engine copy's
  say "top parasitics $top_spef"
  read_spef $top_spef
  foreach copy $copies {
    say "engine parasitics $engine_spef for $copy"
    read_spef -path $copy $engine_spef
  }

  # Constrain
  # The top's SDC selects its mode from SIGNOFF_MODE, and counts port
  # budgets from the mean arrival of the propagated clocks. Its derate for
  # memories with a typical view only names the top's, so the engines' line
  # memories get the same 10% here.
  set ::env(SIGNOFF_MODE) $mode
  unset -nocomplain ::env(IDWT_MODE) ::env(IDWT_ABSTRACT)
  set ::clock_tree_built 1
  read_sdc $root/flow/sdc/ijiraq_idwt.sdc
  set_propagated_clock [all_clocks]
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

  # Check the annotation
  # Every driver of a loaded net must have parasitics, in the top and in
  # each engine copy, or the -path of a copy has matched nothing. Drivers
  # with no load, such as the tree builder's dummy loads and spare gates,
  # have no wire to extract.
  report_parasitic_annotation -report_unannotated > $session/annotation.rpt
  set stream [open $session/annotation.rpt]
  set annotation [read $stream]
  close $stream
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "no annotation count in $session/annotation.rpt"
  }
  set unannotated 0
  set places [dict create]
  set examples {}
  set listing 0
  foreach line [split $annotation \n] {
    if {[string match "Found * unannotated drivers*" $line]} {
      set listing [regexp {^Found \d+ unannotated} $line]
      continue
    }
    if {!$listing || ![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
      set driver [get_ports -quiet $name]
    }
    set net [expr {[llength $driver] ? [get_nets -quiet -of_objects $driver] : ""}]
    if {[llength $driver] && (![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
      continue
    }
    incr unannotated
    dict incr places [expr {[regexp {^(u_engine[0-9]+)/} $name -> copy] ? $copy : "top"}]
    if {[llength $examples] < 5} {
      lappend examples $name
    }
  }
  say "$listed drivers without parasitics, $unannotated of them loaded[expr {$unannotated ? " ([join [lmap {place count} $places {string cat "$place $count"}] ", "], such as [join $examples ", "])" : ""}], $partial partly without"

  # Time
  say "timing, reports in $session"
  set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
  set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  set hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]
  set hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e12}]
  report_checks -path_delay max -fields {fanout cap slew} -digits 1 > $session/setup.rpt
  report_checks -path_delay max -group_path_count 20 -format end >> $session/setup.rpt
  report_checks -path_delay min -fields {fanout cap slew} -digits 1 > $session/hold.rpt
  report_checks -path_delay min -group_path_count 20 -format end >> $session/hold.rpt
  foreach side {max min} {
    report_checks -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 \
      -format end > $session/violations_$side.rpt
    set stream [open $session/violations_$side.rpt]
    set misses($side) [regexp -all -line {\(VIOLATED\)\s*$} [read $stream]]
    close $stream
  }
  set setup_misses $misses(max)
  set hold_misses $misses(min)

  # Clock arrival at the registers of each level
  # The arrival is the late one at SS and the early one at FF, and the
  # memories' clock pins are counted apart.
  set side [expr {$corner eq "FF" ? "min" : "max"}]
  set clock_lines {}
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set groups [dict create]
    foreach pin [get_pins -quiet [all_registers -clock $name -clock_pins]] {
      set arrival [get_property $pin arrival_${side}_rise]
      if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set pin_name [get_full_name $pin]
      if {[string match fakeram* [get_property $cell ref_name]]} {
        set group memories
      } elseif {[regexp {^(u_engine[0-9]+)/} $pin_name -> copy]} {
        set group $copy
      } else {
        set group top
      }
      dict lappend groups $group $arrival
      dict lappend groups all_registers$name $arrival
    }
    foreach group [lsort [dict keys $groups]] {
      if {[string match all_registers* $group]} {
        continue
      }
      set values [lsort -real [dict get $groups $group]]
      lappend clock_lines [format "clock %s %s %d %.1f %.1f %.1f" $name $group [llength $values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values 0] [lindex $values end]]
    }
    if {[dict exists $groups all_registers$name]} {
      set values [lsort -real [dict get $groups all_registers$name]]
      lappend clock_lines [format "skew %s %.1f" $name [expr {[lindex $values end] - [lindex $values 0]}]]
    }
  }

  set summary [open $session/summary.txt w]
  puts $summary "mode $mode"
  puts $summary "corner $corner"
  puts $summary [format "setup %.1f %.1f %d" $setup_wns $setup_tns $setup_misses]
  puts $summary [format "hold %.1f %.1f %d" $hold_wns $hold_tns $hold_misses]
  puts $summary "unannotated $unannotated $partial"
  foreach line $clock_lines {
    puts $summary $line
  }
  close $summary
  say [format "%s %s: setup WNS %.1f ps, TNS %.1f ps (%d endpoints), hold WNS %.1f ps, TNS %.1f ps (%d endpoints)" \
    $mode $corner $setup_wns $setup_tns $setup_misses $hold_wns $hold_tns $hold_misses]
  exit 0
}

# Run each mode at each corner in a session of its own
# A session with several corners mixes them in generated clocks' latency,
# as sign-off avoids too.
file mkdir $out
set failures 0
proc verdict {ok text} {
  global failures
  if {$ok} {
    say "pass  $text"
  } else {
    say "FAIL  $text"
    incr failures
  }
}

foreach mode $modes {
  foreach corner $corners {
    set ::env(FLAT_MODE) $mode
    set ::env(FLAT_CORNER) $corner
    file delete $out/${mode}_$corner/summary.txt
    set log $out/${mode}_$corner.log
    say "starting $mode at $corner, log in $log"
    if {[catch {exec [info nameofexecutable] -no_init -no_splash -threads 4 -exit [info script] > $log 2>@1} message]} {
      say "session $mode $corner stopped: [lindex [split $message \n] 0]"
    }
    set stream [open $log]
    foreach line [split [read $stream] \n] {
      if {[string match flat_timing:* $line] || [string match {*Error*} $line]} {
        puts $line
      }
    }
    close $stream
  }
}
unset ::env(FLAT_MODE) ::env(FLAT_CORNER)

# Sign-off figures of both levels
proc signoff_figures {file} {
  set figures [dict create]
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp {"figures": \{([^\}]*)\}} $text -> body]} {
    return $figures
  }
  foreach {all name value} [regexp -all -inline {"([a-zA-Z0-9_]+)": (-?[0-9.eE+-]+)} $body] {
    dict set figures $name $value
  }
  return $figures
}
set levels {idwt_engine ijiraq_idwt}
set compare [expr {$signoff_dir ne "none"}]
if {$compare} {
  foreach level $levels {
    set file $signoff_dir/$level/report.json
    if {![file exists $file]} {
      verdict 0 "sign-off figures: $file is missing"
      set compare 0
      continue
    }
    set figures($level) [signoff_figures $file]
  }
} else {
  say "comparison with sign-off not run (FLAT_SIGNOFF=none)"
}

# Judge and compare
set table {}
foreach mode $modes {
  foreach corner $corners {
    set file $out/${mode}_$corner/summary.txt
    if {![file exists $file]} {
      verdict 0 "$mode $corner: no summary, the session did not finish"
      continue
    }
    set stream [open $file]
    set results [dict create]
    foreach line [split [read $stream] \n] {
      if {[llength $line] >= 2} {
        dict set results [lindex $line 0] [lrange $line 1 end]
      }
      if {[lindex $line 0] in {clock skew}} {
        say "$mode $corner $line"
      }
    }
    close $stream
    foreach side {setup hold} {
      if {![dict exists $results $side]} {
        verdict 0 "$mode $corner: no $side line in $file"
        continue
      }
      lassign [dict get $results $side] wns tns misses
      verdict [expr {$wns >= 0.0}] [format "%s %s %s: WNS %.1f ps, TNS %.1f ps, %d endpoints miss" $mode $corner $side $wns $tns $misses]
      set row [list $mode $corner $side $wns]
      if {$compare} {
        set worst ""
        foreach level $levels {
          set name ${side}_slack_${mode}_${corner}_ns
          if {![dict exists $figures($level) $name]} {
            verdict 0 "$level sign-off report has no figure $name"
            lappend row -
            continue
          }
          set value [expr {[dict get $figures($level) $name] * 1000.0}]
          lappend row [format %.1f $value]
          set worst [expr {$worst eq "" ? $value : min($worst, $value)}]
        }
        lappend row [expr {$worst eq "" ? "-" : [format %+.1f [expr {$wns - $worst}]]}]
      }
      lappend table $row
    }
    if {![dict exists $results unannotated]} {
      verdict 0 "$mode $corner: no annotation count"
    } else {
      lassign [dict get $results unannotated] unannotated partial
      verdict [expr {$unannotated == 0 && $partial == 0}] "$mode $corner: $unannotated loaded drivers without parasitics, $partial partly without"
    }
  }
}

set report [open $out/summary.txt w]
foreach channel [list stdout $report] {
  puts $channel [format "%-6s %-6s %-6s %10s %12s %12s %12s" mode corner check flat_ps engine_ps top_ps flat_less_worst]
  foreach row $table {
    puts $channel [format "%-6s %-6s %-6s %10.1f %12s %12s %12s" {*}[lrange $row 0 3] {*}[lrange [concat [lrange $row 4 end] - - -] 0 2]]
  }
}
close $report

if {$failures} {
  puts "FLAT TIMING FAIL ($failures failed)"
  exit 1
}
puts "FLAT TIMING PASS"
