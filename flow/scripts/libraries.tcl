# Libraries of one level at one corner

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(IDWT_LEVEL)
set build $::env(IDWT_BUILD)
set corner SS
if {[info exists ::env(IDWT_CORNER)]} {
  set corner $::env(IDWT_CORNER)
}

source $platform/liberty_suppressions.tcl

# Standard cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Read the cells' Liberty first, so that the session's units are ps and fF.
foreach vt {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# Macros
if {$level eq "idwt_engine"} {
  set memories {fakeram_256x64}
} else {
  set memories {fakeram7_256x256 fakeram7_64x28}
}
foreach memory $memories {
  read_lef $platform/lef/$memory.lef
  read_liberty $platform/lib/NLDM/$memory.lib
}
if {$level eq "ijiraq_idwt"} {
  read_lef $build/idwt_engine/abstract/idwt_engine.lef
  read_liberty $build/idwt_engine/abstract/idwt_engine_$corner.lib
}

