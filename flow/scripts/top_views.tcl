# ijiraq_idwt views for chip integration

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(IDWT_BUILD)
set corner $::env(IDWT_CORNER)
set engine_views $::env(IDWT_ENGINE_VIEWS)
puts "views: $corner corner, engine views from $engine_views"

source $platform/liberty_suppressions.tcl

# Read one corner's libraries
# The cells go first, so that the session's units are ps and fF. Only this
# corner is loaded, because with several corners every view would get the
# slow corner's clock-to-output. The memories have a typical view only.
foreach vt {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach memory {fakeram7_256x256 fakeram7_64x28} {
  read_liberty $platform/lib/NLDM/$memory.lib
}
read_liberty $engine_views/idwt_engine_$corner.lib

# Load the finished top
set stage_dir $build/ijiraq_idwt
set views $stage_dir/views
file mkdir $views
read_db $stage_dir/final.odb
read_spef $stage_dir/final.spef

# Constrain without port drivers and loads
# The SDC's set_driving_cell and set_load are dropped while it is read.
# write_timing_model would count a driver into every arc, the clock ports'
# too, and with the load in place its clock-to-output tables count the load
# twice (27 ps too late into 10 fF at SS). The data inputs get the
# boundary's slew budget for setup and an ideal edge for hold, as in the
# engine's views.
foreach command {set_driving_cell set_load} {
  rename $command sdc_$command
  proc $command {args} {}
}
set ::clock_tree_built 1
read_sdc $::env(IDWT_ROOT)/flow/sdc/ijiraq_idwt.sdc
foreach command {set_driving_cell set_load} {
  rename $command {}
  rename sdc_$command $command
}

set slew_budget 80
set_input_transition -max $slew_budget [all_inputs -no_clocks]
set_input_transition -min 0 [all_inputs -no_clocks]
report_clock_latency > $views/ijiraq_idwt_$corner.latency.txt

# Write the timing model
puts "views: writing the $corner timing model"
set view $views/ijiraq_idwt_$corner.lib
write_timing_model -library_name ijiraq_idwt_$corner -cell_name ijiraq_idwt $view

# Add the slew budget to the model's data inputs
# write_timing_model writes no limit, and the setup arcs hold only for an
# edge within the budget. The supplies are written as plain inputs and are
# left out, as are the clocks.
set file [open $view]
set text [read $file]
close $file
set limited [regsub -all {(\n\s*pin\("(?!VDD"|VSS")[^"]+"\) \{\n\s*direction : input;\n)(?!\s*clock : true;)} $text \
  "\\1      max_transition : $slew_budget;\n" text]
if {$limited == 0} {
  error "views: no data input found in $view"
}
set file [open $view w]
puts -nonewline $file $text
close $file
puts "views: slew budget of $slew_budget ps on $limited input pins"

# Write the abstract once, with the slow corner
if {$corner eq "SS"} {
  puts "views: writing the LEF"
  write_abstract_lef -bloat_occupied_layers $views/ijiraq_idwt.lef
}
