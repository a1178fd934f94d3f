# Floorplan, scan and design target check
#
# openroad -exit scripts/check_floorplan.tcl, from the project's root, with
# CHECK_LEVELS (idwt_engine ijiraq_idwt by default), CHECK_DIR (build/flow by
# default) and CHECK_STAGE, place (LEVEL/3_place.odb, the default) or final
# (LEVEL/final.odb, with the design targets that apply to the finished
# layout). It exits 1 when a check fails.

set levels {idwt_engine ijiraq_idwt}
if {[info exists ::env(CHECK_LEVELS)]} {
  set levels $::env(CHECK_LEVELS)
}
set directory build/flow
if {[info exists ::env(CHECK_DIR)]} {
  set directory $::env(CHECK_DIR)
}
set stage place
if {[info exists ::env(CHECK_STAGE)]} {
  set stage $::env(CHECK_STAGE)
}
if {$stage ni {place final}} {
  puts "check: FAIL  CHECK_STAGE is $stage, not place or final"
  exit 1
}
set failures 0
set checks 0

proc verdict {ok text} {
  global failures checks
  incr checks
  if {$ok} {
    puts "check: pass  $text"
  } else {
    puts "check: FAIL  $text"
    incr failures
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Edge of the die that a port's pin touches, and its layer
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= [$die xMin]} {
        return [list west $layer [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
      }
      if {[$box xMax] >= [$die xMax]} {
        return [list east $layer [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
      }
      if {[$box yMax] >= [$die yMax]} {
        return [list north $layer [um [expr {([$box xMin] + [$box xMax]) / 2}]]]
      }
      if {[$box yMin] <= [$die yMin]} {
        return [list south $layer [um [expr {([$box xMin] + [$box xMax]) / 2}]]]
      }
    }
  }
  return {none none 0}
}

# Ports matching a pattern whose pins are not on the given edge and layer
proc misplaced_ports {pattern side layer} {
  set wrong {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || ![string match $pattern [$bterm getName]]} {
      continue
    }
    lassign [pin_side $bterm] edge pin_layer
    if {$edge ne $side || $pin_layer ne $layer} {
      lappend wrong [$bterm getName]
    }
  }
  return $wrong
}

proc check_pins {groups} {
  foreach {pattern side layer} $groups {
    set wrong [misplaced_ports $pattern $side $layer]
    verdict [expr {![llength $wrong]}] "pins $pattern on the $side edge on $layer ([llength $wrong] elsewhere[expr {[llength $wrong] ? ", [lindex $wrong 0]" : ""}])"
  }
}

# Standard cells within the halo of a macro
proc halo_intruders {halo} {
  set block [ord::get_db_block]
  set margin [expr {round($halo * [$block getDbUnitsPerMicron]) - 1}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      lassign $macro x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        incr count
        break
      }
    }
  }
  return $count
}

# Utilization of the free area, taps and fill aside, and the scan allowance
# still to come where the flops are not yet scan flops
proc utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set free [expr {double([$core dx]) * [$core dy]}]
  set cells 0.0
  set allowance 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set free [expr {$free - $area}]
    } elseif {![string match TAPCELL* [$master getName]] && ![$master isFiller]} {
      set cells [expr {$cells + $area}]
      if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
        set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set allowance [expr {$allowance + double([$twin getWidth] - [$master getWidth]) * [$master getHeight]}]
      }
    }
  }
  return [list [expr {100 * $cells / $free}] [expr {100 * $allowance / $free}]]
}

# Next stage of a chain from one of its nets: the nearest SI pin, engine
# scan input or output port, searched breadth first through buffers and
# inverters, since repair puts buffers on a chain net beside its
# functional loads
proc next_stage {net} {
  set frontier [list $net]
  set seen [dict create [$net getName] 1]
  for {set depth 0} {$depth < 100 && [llength $frontier]} {incr depth} {
    set next {}
    foreach current $frontier {
      foreach other [$current getBTerms] {
        if {[$other getIoType] eq "OUTPUT"} {
          return [list port [$other getName]]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          return [list flop $inst]
        }
        if {$master eq "idwt_engine" && [string match scan_in* [[$iterm getMTerm] getName]]} {
          return [list engine $iterm]
        }
        if {[regexp {^(BUF|INV|HB)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $seen [[$output getNet] getName]]} {
              dict set seen [[$output getNet] getName] 1
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return {none {}}
}

# Follow a chain from a scan input to a scan output through SI pins. At
# the top, a chain that enters an engine leaves it from the scan output of
# the same number, and the engine's own flops are counted at its level.
proc trace_chain {bterm} {
  set net [$bterm getNet]
  set flops 0
  set through {}
  set seen {}
  while {$net ne "NULL" && $flops < 100000} {
    if {[dict exists $seen [$net getName]]} {
      return [list $flops loop $through]
    }
    dict set seen [$net getName] 1
    lassign [next_stage $net] kind found
    if {$kind eq "port"} {
      return [list $flops $found $through]
    }
    if {$kind eq "engine"} {
      set inst [$found getInst]
      set pin [[$found getMTerm] getName]
      lappend through "[$inst getName]/$pin"
      set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
      continue
    }
    if {$kind ne "flop"} {
      break
    }
    incr flops
    set net [[$found findITerm QN] getNet]
  }
  return [list $flops open $through]
}

# Flops that scan leaves out stay plain: those with an asynchronous reset,
# which no ASAP7 scan flop has, and the first stage of each synchronizer
proc check_scan {expected_chains} {
  set block [ord::get_db_block]
  set scan 0
  set plain 0
  set kept_out 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      incr scan
    } elseif {[string match DFFASRHQN* $master] || ([string match DFF* $master] && [string match *_sync/stage1* [$inst getName]])} {
      incr kept_out
    } elseif {[regexp {^(DFF|ASYNC_DFF)} $master]} {
      incr plain
    }
  }
  if {!$scan} {
    if {$::stage eq "final"} {
      verdict 0 "scan flops in the finished layout (none, $plain plain flops)"
    } else {
      puts "check: note  no scan flops yet ($plain plain flops), chains not checked"
    }
    return
  }
  verdict [expr {$plain == 0}] "every flop is a scan flop ($plain plain, $kept_out synchronizer flops left out)"
  set inputs {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[[0-9]+\]$} [$bterm getName]]} {
      lappend inputs $bterm
    }
  }
  verdict [expr {[llength $inputs] == $expected_chains}] "$expected_chains scan inputs ([llength $inputs])"
  set total 0
  foreach bterm $inputs {
    lassign [trace_chain $bterm] flops end through
    set total [expr {$total + $flops}]
    set index [regexp -inline {[0-9]+} [$bterm getName]]
    set expected {}
    if {[llength $through]} {
      set expected [list "u_engine[expr {$index / 4}]/scan_in\[[expr {$index % 4}]\]"]
    }
    verdict [expr {$end eq "scan_out\[$index\]" && $through eq $expected}] \
      "chain [$bterm getName] ends at $end after $flops flops[expr {[llength $through] ? " through [join $through ,]" : ""}]"
  }
  verdict [expr {$total == $scan}] "chains hold all $scan scan flops ($total)"
}

proc check_layers {signal_layer supply_layer} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set top [$block getMaxRoutingLayer]
  set top_name [expr {$top > 0 ? [[$tech findRoutingLayer $top] getName] : "unset"}]
  verdict [expr {$top_name eq $signal_layer}] "signal routing up to $signal_layer (flow set $top_name)"
  set clock [$block getMaxLayerForClock]
  set clock_name [expr {$clock > 0 ? [[$tech findRoutingLayer $clock] getName] : "unset"}]
  verdict [expr {$clock_name eq $signal_layer}] "clock routing up to $signal_layer (flow set $clock_name)"
  set limit [[$tech findLayer $supply_layer] getRoutingLevel]
  set above {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] > $limit} {
          dict set above [$layer getName] 1
        }
      }
    }
  }
  verdict [expr {![dict size $above]}] "supply wires up to $supply_layer ([expr {[dict size $above] ? [join [dict keys $above] ,] : "none"}] above)"
}

# Standard cells (taps, fill and decap aside), SLVT cells and memories,
# as a line that the session running both levels adds up
proc report_cells {} {
  global level
  set cells 0
  set slvt 0
  set memories 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      incr memories [string match fakeram* $name]
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} $name] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
      incr cells
      if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
      }
    }
  }
  puts "check: cells $level $cells $slvt $memories"
}

# Supply straps on each of the given layers
proc check_supply_layers {layers} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict set found [$net getName] [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  foreach net [dict keys $found] {
    set missing {}
    foreach layer $layers {
      if {![dict exists $found $net $layer]} {
        lappend missing $layer
      }
    }
    verdict [expr {![llength $missing]}] "$net straps on [join $layers " and "] ([expr {[llength $missing] ? "none on [join $missing ,]" : "present"}])"
  }
  verdict [expr {[dict size $found] >= 2}] "power and ground nets with straps ([join [dict keys $found] ,])"
}

# Engine
proc check_engine {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]

  # Check utilization, with the scan flops' extra area
  lassign [utilization] used allowance
  set target [expr {$used + $allowance}]
  verdict [expr {abs($target - 48.0) <= 4.0}] [format "utilization %.1f%% with %.1f%% for scan, target 48%% +/- 4" $target $allowance]

  # Check the memory pairs along the south edge
  set memories {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      lappend memories $inst
    }
  }
  verdict [expr {[llength $memories] == 6}] "six line memories ([llength $memories])"
  set pairs 0
  foreach left $memories {
    if {[$left getOrient] ne "MY" || [[$left getBBox] yMin] != [$core yMin]} {
      continue
    }
    foreach right $memories {
      set gap [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
      if {[$right getOrient] eq "R0" && [[$right getBBox] yMin] == [$core yMin] && $gap >= 10.0 && $gap <= 20.0} {
        incr pairs
      }
    }
  }
  verdict [expr {$pairs == 3}] "three facing pairs on the south edge, MY then R0 ($pairs)"

  # Check halos and keep-outs
  set keepouts 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      incr keepouts
    }
  }
  verdict [expr {$keepouts >= 3}] "soft keep-outs in the pin channels ($keepouts)"
  set intruders [halo_intruders 2.0]
  verdict [expr {$intruders == 0}] "no cell within the 2 um memory halo ($intruders)"

  # Check the pins
  check_pins {
    stg_* west M4  cfg_* west M4  engine_id* west M4  core_clk west M4  core_rst_n west M4
    pix_* east M4  scan_out* south M5  scan_in* north M5  scan_en north M5  test_mode north M5
  }
  lassign [pin_side [$block findBTerm core_clk]] edge layer position
  set middle [um [expr {[[$block getDieArea] yMax] / 2}]]
  verdict [expr {abs($position - $middle) < 2.0}] [format "core_clk at the middle of the west edge (%.1f um, middle %.1f)" $position $middle]

  check_layers M5 M5
  check_scan 4
  report_cells
}

# Top
proc check_top {} {
  global grid
  set block [ord::get_db_block]

  # Check the 4:3 landscape outline, which the floorplan rounds to its grid
  set die [$block getDieArea]
  set width [um [$die dx]]
  set height [um [$die dy]]
  verdict [expr {abs($height - 0.75 * $width) < $grid}] [format "die %.2f x %.2f um, 4:3 within the %.2f um grid" $width $height $grid]

  lassign [utilization] used allowance
  puts [format "check: note  utilization %.1f%% with %.1f%% for scan" [expr {$used + $allowance}] $allowance]

  # Check the bank columns: left columns mirrored, pins facing the channel
  set banks {}
  set engines {}
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      fakeram7_256x256 { lappend banks $inst }
      idwt_engine { lappend engines $inst }
      fakeram7_64x28 { set step_table $inst }
    }
  }
  set facing 0
  foreach left $banks {
    if {[$left getOrient] ne "MY"} {
      continue
    }
    foreach right $banks {
      set gap [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
      if {[$right getOrient] eq "R0" && [[$right getBBox] yMin] == [[$left getBBox] yMin] && abs($gap - 24.0) < 0.5} {
        incr facing
      }
    }
  }
  verdict [expr {[llength $banks] == 24 && $facing == 12}] "24 banks in facing pairs across 24 um, MY then R0 ([llength $banks] banks, $facing pairs)"
  verdict [expr {[$step_table getOrient] eq "R0"}] "step table R0 ([$step_table getOrient])"

  # Check the engine column: R0, stacked in order, plain channels of 12 um at most
  set stack {}
  foreach engine $engines {
    lappend stack [list [[$engine getBBox] yMin] [$engine getName] $engine]
  }
  set stack [lsort -integer -decreasing -index 0 $stack]
  set ordered 1
  set widest 0.0
  set previous ""
  foreach entry $stack {
    lassign $entry y name engine
    if {[$engine getOrient] ne "R0"} {
      set ordered 0
    }
    if {$previous ne ""} {
      set channel [um [expr {[[$previous getBBox] yMin] - [[$engine getBBox] yMax]}]]
      set widest [expr {max($widest, $channel)}]
      if {[[$previous getBBox] xMin] != [[$engine getBBox] xMin]} {
        set ordered 0
      }
    }
    set previous $engine
  }
  set names [lmap entry $stack {lindex [regexp -all -inline {[0-9]+} [lindex $entry 1]] end}]
  verdict [expr {[llength $engines] == 4 && $ordered && $names eq {0 1 2 3}}] "engines 0 to 3 stacked north to south, R0 ($names)"
  verdict [expr {$widest > 0 && $widest <= 12.0}] [format "plain channels between engines %.2f um, 12 at most" $widest]

  # Check halos and keep-outs
  set hard 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] in {0 0.0 100 100.0}} {
      incr hard
    }
  }
  verdict [expr {$hard >= 3}] "keep-outs in the engine channels ($hard)"
  set intruders [halo_intruders 2.0]
  verdict [expr {$intruders == 0}] "no cell within the 2 um macro halo ($intruders)"

  # Check the pins
  check_pins {
    s*_axis_* west M4  core_clk west M4  core_rst_n west M4
    m_axis_* east M4  egress_clk east M4  egress_rst_n east M4
    scan_in* north M5  scan_en north M5  test_mode north M5  scan_out* south M5
  }
  lassign [pin_side [$block findBTerm core_clk]] edge layer position
  set middle [um [expr {[[$block getDieArea] yMax] / 2}]]
  verdict [expr {abs($position - $middle) < 2.0}] [format "core_clk at the middle of the west edge (%.1f um, middle %.1f)" $position $middle]

  check_layers M7 M9
  check_supply_layers {M8 M9}
  check_scan 20
  report_cells
}

# Check each level in a session of its own, since a database can't be unloaded
if {![info exists ::env(CHECK_LEVEL)]} {
  set status 0
  set counts [dict create]
  foreach level $levels {
    set ::env(CHECK_LEVEL) $level
    set session [open |[list [info nameofexecutable] -no_init -no_splash -exit [info script] 2>@1] r]
    while {[gets $session line] >= 0} {
      puts $line
      if {[regexp {^check: cells (\S+) (\d+) (\d+) (\d+)$} $line -> name cells slvt memories]} {
        dict set counts $name [list $cells $slvt $memories]
      }
    }
    if {[catch {close $session}]} {
      set status 1
    }
  }

  # Add up the cells, with four copies of the engine when both levels are
  # checked
  set total 0
  set slvt_total 0
  set memory_total 0
  set planned [dict create idwt_engine {26000 6} ijiraq_idwt {18000 25}]
  set planned_cells 0
  set planned_memories 0
  dict for {name figures} $counts {
    set copies [expr {$name eq "idwt_engine" && [llength $levels] == 2 ? 4 : 1}]
    incr planned_cells [expr {$copies * [lindex [dict get $planned $name] 0]}]
    incr planned_memories [expr {$copies * [lindex [dict get $planned $name] 1]}]
    lassign $figures cells slvt memories
    incr total [expr {$copies * $cells}]
    incr slvt_total [expr {$copies * $slvt}]
    incr memory_total [expr {$copies * $memories}]
  }
  if {[dict size $counts] != [llength $levels]} {
    puts "check: FAIL  cell counts from [dict size $counts] of [llength $levels] levels"
    set status 1
  } elseif {$total} {
    set scope [expr {[llength $levels] == 2 ? "four engines and the top" : $levels}]
    # The planned cell counts are the specification's estimates, so the
    # count is reported and not judged.
    puts [format "check: note  %s: %d cells and %d memories placed, %.2f times the estimate of %d cells (%d memories planned)" \
      $scope $total $memory_total [expr {double($total) / $planned_cells}] $planned_cells $planned_memories]
    set share [expr {100.0 * $slvt_total / $total}]
    if {$stage eq "final"} {
      if {$share <= 35.0} {
        puts [format "check: pass  %s: SLVT %.1f%% of the cells, 35%% at most" $scope $share]
      } else {
        puts [format "check: FAIL  %s: SLVT %.1f%% of the cells, 35%% at most" $scope $share]
        set status 1
      }
    } else {
      puts [format "check: note  %s: SLVT %.1f%% of the cells" $scope $share]
    }
  }
  puts [expr {$status ? "CHECK FAIL ($stage)" : "CHECK PASS ($stage)"}]
  exit $status
}

set level $::env(CHECK_LEVEL)
set odb $directory/$level/[expr {$stage eq "final" ? "final.odb" : "3_place.odb"}]
puts "check: $level from $odb"
if {![file exists $odb]} {
  puts "check: FAIL  $odb is missing"
  exit 1
}
read_db $odb
source [file dirname [info script]]/../flow/scripts/plan.tcl
if {$level eq "idwt_engine"} {
  check_engine
} else {
  check_top
}
puts "check: $level, $checks checks, $failures failed"
if {$failures} {
  exit 1
}
