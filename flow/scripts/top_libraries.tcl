# Libraries of the top's back end, slow and fast

# The engine is read from the views that IDWT_ENGINE_VIEWS names: the routed
# block's views once they exist, otherwise the placement abstract. The LEF
# is already in the database, so only its Liberty is read here.
set platform $::env(FLOW_HOME)/platforms/asap7
set level ijiraq_idwt
set build $::env(IDWT_BUILD)
set engine_views $::env(IDWT_ENGINE_VIEWS)
puts "libraries: engine views from $engine_views"

source $platform/liberty_suppressions.tcl

# Technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram7_256x256 fakeram7_64x28} {
  read_lef $platform/lef/$memory.lef
}

# Read the slow cells first, so that the session's units are ps and fF.
foreach corner {SS FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO OA SIMPLE} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  read_liberty $engine_views/idwt_engine_$corner.lib
}
foreach memory {fakeram7_256x256 fakeram7_64x28} {
  read_liberty $platform/lib/NLDM/$memory.lib
}

# Scenes
# The memories have a typical view only, which both scenes share.
define_scene slow -liberty [lmap library [get_libs {*_SS_* idwt_engine_SS fakeram*}] {get_name $library}]
define_scene fast -liberty [lmap library [get_libs {*_FF_* idwt_engine_FF fakeram*}] {get_name $library}]

# Slack figures of one scene in ps
proc scene_slack {scene} {
  set handle [sta::find_scene $scene]
  return [list \
    [expr {[sta::worst_slack_scene $handle max] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $handle max] * 1e12}] \
    [expr {[sta::worst_slack_scene $handle min] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $handle min] * 1e12}]]
}
proc report_slack {stage label} {
  foreach scene {slow fast} {
    puts [format "%s: %s %s at %s, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
      $stage [clock format [clock seconds] -format %H:%M:%S -gmt 1] $label $scene {*}[scene_slack $scene]]
  }
}
