# idwt_engine fill, final checks and hand-off files

source $::env(IDWT_ROOT)/flow/scripts/libraries.tcl

# Add the fast corner
foreach vt {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_211120.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
define_scene slow -liberty [lmap library [get_libs {*_SS_* fakeram*}] {get_name $library}]
define_scene fast -liberty [lmap library [get_libs {*_FF_* fakeram*}] {get_name $library}]

set stage_dir $build/idwt_engine
set reports $stage_dir/reports
file mkdir $reports
# IDWT_FINISH_FROM names the last ECO round, 5_3_eco unless given
set from 5_3_eco
if {[info exists ::env(IDWT_FINISH_FROM)]} {
  set from $::env(IDWT_FINISH_FROM)
}
read_db $stage_dir/$from.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(IDWT_ROOT)/flow/sdc/idwt_engine.sdc

# Fill
# Only filler cells go in after routing. Decap cells would have to be
# placed before detailed routing to keep their spacing to the wires. The
# placer matches each gap's threshold voltage, so all three are offered.
puts "finish: placing fillers"
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers

# Connect supplies
# global_connect skips dont_touch cells, such as the input buffers at the
# pins, so their flag is lifted around it.
set kept {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  error "finish: $floating supply pins on no net"
}
puts "finish: supplies connected, [llength $kept] dont_touch cells included"
check_placement -verbose

# Check antennas and the router's markers
# ASAP7's technology LEF has no antenna rules, so the count is zero by
# construction.
set antennas [check_antennas -report_file $reports/6_antennas.txt]
set markers 0
if {[file exists $reports/${from}_drc.rpt]} {
  set drc [open $reports/${from}_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $drc]]
  close $drc
}
puts "finish: $antennas antenna violations, $markers routing markers"

# Write the database, DEF and netlist before extraction, which drops the
# router's patches from the database.
write_db $stage_dir/final.odb
write_def $stage_dir/final.def
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {[string match FILLER* $name] || [string match TAPCELL* $name] || [string match DECAP* $name]} {
      lappend physical $name
    }
  }
}
write_verilog -remove_cells $physical $stage_dir/final.v
puts "finish: wrote final.odb, final.def and final.v"

# Stream out the GDS
# The platform's layer map is used through a copy of its .lyt that names
# the LEF files by absolute path. KLayout resolves relative ones from the
# DEF's folder and, when they are not found there, drops the signal vias
# with warnings only.
set lef_entries ""
foreach lef [list $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/fakeram_256x64.lef] {
  append lef_entries "<lef-files>[file normalize $lef]</lef-files>"
}
set template [open $platform/KLayout/asap7.lyt]
set technology [read $template]
close $template
regsub {<lef-files>.*?</lef-files>} $technology $lef_entries technology
set lyt [open $stage_dir/final.lyt w]
puts -nonewline $lyt $technology
close $lyt

set gds_files {}
foreach vt {L R SL} {
  lappend gds_files $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
# The kit ships no layout for fakeram_256x64, so its cell stays empty in the
# GDS as in any stock ASAP7 block.
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
puts "finish: streaming final.gds"
exec klayout -zz -rd design_name=idwt_engine -rd in_def=$stage_dir/final.def \
  -rd in_files=[join $gds_files " "] -rd seal_file= -rd out_file=$stage_dir/final.gds \
  -rd tech_file=$stage_dir/final.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py > $stage_dir/logs/6_gds.log 2>@1

# Extract and time at both corners
puts "finish: extracting parasitics"
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/final.spef
foreach scene {slow fast} {
  read_spef -corner $scene $stage_dir/final.spef
}

# Final report
proc scene_slack {scene} {
  set handle [sta::find_scene $scene]
  return [list \
    [expr {[sta::worst_slack_scene $handle max] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $handle max] * 1e12}] \
    [expr {[sta::worst_slack_scene $handle min] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $handle min] * 1e12}]]
}
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1 > $reports/6_setup.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -format end >> $reports/6_setup.txt
report_checks -path_delay min -scenes fast -fields {fanout cap slew} -digits 1 > $reports/6_hold.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end >> $reports/6_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_drv.txt
report_clock_skew -setup -scenes slow > $reports/6_clock.txt
report_clock_skew -hold -scenes fast >> $reports/6_clock.txt
report_clock_latency -scenes slow >> $reports/6_clock.txt
report_clock_latency -scenes fast >> $reports/6_clock.txt

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
set cell_area 0.0
set cells 0
set hold_buffers 0
set clock_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {$name in $physical} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  set leaf_name [lindex [split [$inst getName] /] end]
  if {[regexp {^hold[0-9]+$} $leaf_name]} {
    incr hold_buffers
  }
  if {[regexp {^(clkbuf|delaybuf|clkload|clkchain)_} $leaf_name]} {
    incr clock_buffers
  }
}
# Insertion delay and skew at the registers, the memories aside, late at
# the slow corner and early at the fast one
set clock_figures {}
foreach side {max min} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      lappend arrivals [get_property $pin arrival_${side}_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  lappend clock_figures [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
}

set summary [open $reports/6_summary.txt w]
foreach channel [list stdout $summary] {
  puts $channel "idwt_engine, routed and extracted"
  foreach scene {slow fast} {
    puts $channel [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $scene {*}[scene_slack $scene]]
  }
  puts $channel [format "cells %d (hold buffers %d, clock tree cells %d), cell area %.1f um2, utilization %.1f%%" \
    $cells $hold_buffers $clock_buffers $cell_area [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
  puts $channel [format "register clock: insertion %.1f ps and skew %.1f ps at slow (late), %.1f ps and %.1f ps at fast (early)" {*}$clock_figures]
  puts $channel "routing markers $markers, antenna violations $antennas"
}
close $summary
