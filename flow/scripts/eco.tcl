# Timing ECO on a routed level

# IDWT_LEVEL names the level. The stage reads 5_route.odb and writes
# 5_3_eco.odb, which the finishing stage reads.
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

set stage_dir $build/$level
set reports $stage_dir/reports
read_db $stage_dir/5_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(IDWT_ROOT)/flow/sdc/$level.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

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

# Pass the routed block on unchanged
# IDWT_ECO_REPAIR=0 leaves the block as routed, when the schedule has no
# room for another pass of the router. Extraction would drop the router's
# patches from the database, so nothing is extracted here.
if {[info exists ::env(IDWT_ECO_REPAIR)] && !$::env(IDWT_ECO_REPAIR)} {
  if {[file exists $reports/5_route_drc.rpt]} {
    file copy -force $reports/5_route_drc.rpt $reports/5_3_eco_drc.rpt
  }
  write_db $stage_dir/5_3_eco.odb
  puts "eco: repair skipped, routed block passed on"
  exit
}

# Read the routed wires' parasitics
# They come from extract.tcl, because extraction in this session would drop
# the router's patches, and the router then finds a marker at nearly every
# via (1,225,569 in the engine). IDWT_ECO_PARASITICS names a sign-off
# parasitics folder instead, whose SS.spef and FF.spef give sign-off's own
# figures.
source $platform/setRC.tcl
estimate_parasitics -placement
if {[info exists ::env(IDWT_ECO_PARASITICS)]} {
  read_spef -corner slow $::env(IDWT_ECO_PARASITICS)/SS.spef
  read_spef -corner fast $::env(IDWT_ECO_PARASITICS)/FF.spef
} else {
  foreach scene {slow fast} {
    read_spef -corner $scene $stage_dir/5_route.spef
  }
}
eco_slack "extracted"

# Note every cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair on the extracted parasitics
# Nets that repair changes are estimated from placement until they are
# routed again.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use {SDFHx2_ASAP7_75t_* SDFHx3_ASAP7_75t_* SDFHx4_ASAP7_75t_*}
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10 -skip_buffer_removal
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 6 -max_buffer_percent 5
set_dont_use {HB*xp67_ASAP7_75t_*}
detailed_placement
check_placement -verbose
eco_slack "repaired, changed nets estimated"

# Unroute every net of a new, resized or moved cell
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set changed_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr changed_cells
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed_cells new cells, [dict size $touched] nets to route again"

# Route the changed nets
# A database read back from disk gives the global router no usage of the
# unchanged nets, so congestion is allowed here, as in the resize stage.
# IDWT_DRT_END_ITER caps the router's passes here as in the routing stage.
# With nothing to route, the router's markers carry over unchanged.
global_route -end_incremental -allow_congestion -verbose
if {[dict size $touched] > 0} {
  set drt_limit {}
  if {[info exists ::env(IDWT_DRT_END_ITER)]} {
    set drt_limit [list -droute_end_iter $::env(IDWT_DRT_END_ITER)]
  }
  detailed_route -output_drc $reports/5_3_eco_drc.rpt -verbose 1 {*}$drt_limit
} elseif {[file exists $reports/5_route_drc.rpt]} {
  file copy -force $reports/5_route_drc.rpt $reports/5_3_eco_drc.rpt
}
if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}
write_db $stage_dir/5_3_eco.odb

# Time the result on new extraction, after the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/5_3_eco.spef
foreach scene {slow fast} {
  read_spef -corner $scene $stage_dir/5_3_eco.spef
}
eco_slack "after the ECO"
