# ijiraq_idwt floorplan

source $::env(IDWT_ROOT)/flow/scripts/libraries.tcl
source $::env(IDWT_ROOT)/flow/scripts/floorplan_util.tcl
source $::env(IDWT_ROOT)/flow/scripts/plan.tcl

read_verilog $build/ijiraq_idwt/1_synth.v
link_design ijiraq_idwt
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the logic and the blocks
lassign [measure_logic] logic_area scan_area macro_area flops
set engines [numbered_instances idwt_engine]
set banks [numbered_instances fakeram7_256x256]
set step_table [numbered_instances fakeram7_64x28]
if {[llength $engines] != 4 || [llength $banks] != 24 || [llength $step_table] != 1} {
  error "expected 4 engines, 24 banks and a step table"
}
set engine_master [[$block findInst [lindex $engines 0]] getMaster]
set engine_width [expr {[$engine_master getWidth] / double($dbu)}]
set engine_height [expr {[$engine_master getHeight] / double($dbu)}]
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
if {abs($bank_width - [$bank_master getWidth] / double($dbu)) > 0.001 ||
    abs($bank_height - [$bank_master getHeight] / double($dbu)) > 0.001} {
  error "bank size differs from the plan"
}

# Size the crossing channel
# It holds the read root at 40% density between the pair channels, and is
# never less than the plan's 30 um.
set root_modules {u_scheduler u_presence u_progress u_read_root u_config u_arbiter}
set root_area [module_area $root_modules]
set root_width [expr {$field_width - 3 * ($pin_channel - 2 * $halo)}]
set crossing [expr {max($crossing, ceil(($root_area / 0.4 / $root_width + 2 * $halo) / $grid) * $grid)}]
# Bank row gap
# A bank's rd_out[0] pin lies 0.048 um above its lower edge, so a bank that
# stands directly on another leaves that pin too close to the lower bank's
# M4 obstruction: the detailed router ended T13r with an M4 spacing marker
# at every such pin. Rows 0 and 1, and rows 2 and 3, therefore stand one
# grid step apart. The gap is a placement blockage: its rows would be cut
# to a sliver by the 2 um halos anyway.
set bank_gap $grid
set field_height [expr {4 * $bank_height + $crossing + 2 * $bank_gap}]
puts [format "floorplan: read root %.0f um2, crossing channel %.2f um" $root_area $crossing]

# Size the die
# From west to east: the ingress strip, the bank field of three column
# pairs, the trunk, the engine column and the egress strip. Their widths set
# the die's, and the die is a 4:3 landscape rectangle, which the engine
# floorplan has already sized the engines to fill.
set pair_width [expr {2 * $bank_width + $pin_channel}]
set stack_height [expr {4 * $engine_height + 3 * $engine_channel}]
lassign [top_die $engine_width] die_width die_height
if {$stack_height + 2 * $margin > $die_height || $field_height + 2 * $margin > $die_height} {
  error "engine stack or bank field taller than the die"
}
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts [format "floorplan: field %.1f x %.1f um, engine stack %.1f um tall" $field_width $field_height $stack_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Routing layers
# M1 carries only cell pins, and signals and clocks stay at or below M7.
set_routing_layers -signal M2-M7 -clock M4-M7

# Staging banks
# Pair p holds banks 8p to 8p+7: banks 0 to 3 of a pair in its left column,
# mirrored so that their pins face the pin channel, and banks 4 to 7 in its
# right column. Rows 0 and 1 stand north of the crossing channel, rows 2
# and 3 south of it, where stage 1 of the read mux meets the pair channel.
set field_x [expr {$margin + $ingress_strip}]
# The gaps open outwards: rows 1 and 2, the crossing channel and the step
# table stand where they stood without gaps, and rows 0 and 3 move out.
set field_y [expr {$margin + ($core_height - $field_height) / 2}]
set row_y [list \
  [expr {$field_y + 3 * $bank_height + $crossing + 2 * $bank_gap}] \
  [expr {$field_y + 2 * $bank_height + $crossing + $bank_gap}] \
  [expr {$field_y + $bank_height + $bank_gap}] \
  $field_y]
foreach name $banks {
  lassign [regexp -all -inline {[0-9]+} $name] pair bank
  set column [expr {$bank / 4}]
  set row [expr {$bank % 4}]
  set x [expr {$field_x + $pair * ($pair_width + $pair_gap) + $column * ($bank_width + $pin_channel)}]
  set orientation [expr {$column == 0 ? "MY" : "R0"}]
  place_macro -macro_name $name -location [list $x [lindex $row_y $row]] -orientation $orientation
}

# Step table
# It sits at the read root, where the middle pair channel meets the crossing
# channel, just east of that pair channel so that the channel stays open, with
# its pins to the west.
set step_master [[$block findInst $step_table] getMaster]
set step_height [expr {[$step_master getHeight] / double($dbu)}]
set step_x [expr {$field_x + $pair_width + $pair_gap + $bank_width + $pin_channel + $halo}]
set step_y [expr {$field_y + 2 * $bank_height + $bank_gap + ($crossing - $step_height) / 2}]
place_macro -macro_name $step_table -location [list $step_x $step_y] -orientation R0

# Engines
# Engine 0 is the northernmost. The engines take the east side of the core
# less the egress strip, stacked with plain channels between them, on the
# 2.16 um grid so that each copy's rows and tracks line up with the top's.
set engine_x [snap [expr {$margin + $core_width - $egress_strip - $engine_width}] $grid]
set stack_y [snap [expr {$margin + ($core_height - $stack_height) / 2}] $grid]
set channels {}
foreach name $engines {
  set index [lindex [regexp -all -inline {[0-9]+} $name] end]
  set y [expr {$stack_y + (3 - $index) * ($engine_height + $engine_channel)}]
  place_macro -macro_name $name -location [list $engine_x $y] -orientation R0 -exact
  if {$index > 0} {
    lappend channels [list [expr {$y + $engine_height}] [expr {$y + $engine_height + $engine_channel}]]
  }
}
set trunk_width [expr {$engine_x - $field_x - $field_width}]
puts [format "floorplan: engines at x %.2f, trunk %.2f um wide" $engine_x $trunk_width]

# Halos and keep-outs
# Rows stop 2 um from every macro. The channels between engines stay free of
# cells, so that top-level wires and the scan stitching have them.
foreach channel $channels {
  lassign $channel bottom top
  odb::dbBlockage_create $block \
    [micron [expr {$engine_x - $halo}]] [micron $bottom] \
    [micron [expr {$engine_x + $engine_width + $halo}]] [micron $top]
}
# The bank row gaps, over each bank column
foreach gap_y [list [expr {[lindex $row_y 1] + $bank_height}] [expr {[lindex $row_y 3] + $bank_height}]] {
  for {set pair 0} {$pair < 3} {incr pair} {
    foreach column {0 1} {
      set x [expr {$field_x + $pair * ($pair_width + $pair_gap) + $column * ($bank_width + $pin_channel)}]
      odb::dbBlockage_create $block \
        [micron [expr {$x - $halo}]] [micron $gap_y] \
        [micron [expr {$x + $bank_width + $halo}]] [micron [expr {$gap_y + $bank_gap}]]
    }
  }
}

# Pins
# Each ingress port's logic is larger than the strip beside its pins and
# gathers where the strip meets the crossing channel, so the ingress pins
# stand in one band around the middle of the west edge, two rows apart:
# ports 0 and 1 north of core_clk, ports 2 and 3 south of it. The egress
# port and egress_clk leave on M4 at the middle of the east edge.
set middle [expr {$die_height / 2}]
set pin_step 0.54
proc ingress_port {index} {
  return [concat [ports s${index}_axis_tdata] [ports s${index}_axis_tvalid] [ports s${index}_axis_tlast] \
    [ports s${index}_axis_tuser] [ports s${index}_axis_tready]]
}
set north_ingress [concat [ingress_port 0] [ingress_port 1]]
set south_ingress [concat [ingress_port 2] [ingress_port 3]]
place_edge_pins $north_ingress west M4 [expr {$middle + 2.0 + $pin_step * ([llength $north_ingress] - 1)}] [expr {$middle + 2.0}]
place_edge_pins [ports core_clk] west M4 $middle $middle
place_edge_pins [ports core_rst_n] west M4 [expr {$middle - 1.0}] [expr {$middle - 1.0}]
place_edge_pins $south_ingress west M4 [expr {$middle - 2.0}] [expr {$middle - 2.0 - $pin_step * ([llength $south_ingress] - 1)}]
set egress [concat [ports m_axis_tdata] [ports m_axis_tuser] [ports m_axis_tlast] [ports m_axis_tvalid] [ports m_axis_tready]]
set half [expr {[llength $egress] / 2}]
place_edge_pins [lrange $egress 0 [expr {$half - 1}]] east M4 [expr {$middle + 60.0}] [expr {$middle + 2.0}]
place_edge_pins [ports egress_clk] east M4 $middle $middle
place_edge_pins [ports egress_rst_n] east M4 [expr {$middle - 1.0}] [expr {$middle - 1.0}]
place_edge_pins [lrange $egress $half end] east M4 [expr {$middle - 2.0}] [expr {$middle - 60.0}]

# Scan pins
# Scan enters on M5 at the north edge and leaves at the south edge. The
# engines' scan pins sit near the middle of their north and south edges,
# most of them in the channels between engines, where no cell can stand,
# and a wire over the engine column from the edge to such a pin was 360 um
# long, with 208 ps of slew at the pin against the 80 ps that the engine
# allows. The engine chains' ports, scan_en and test_mode are therefore
# placed over the egress strip, whose rows carry their repeaters, and
# placement puts a strong buffer at the east end of each channel for the
# pins inside it. The top's own chains are cut by x into stripes, west to
# east, so their ports stand over the middle of each stripe, and the
# egress chain's over the egress strip.
set strip_west [expr {$margin + $core_width - $egress_strip + 1.0}]
set strip_east [expr {$margin + $core_width - 1.0}]
set north_scan [concat [ports scan_in 15 0] [ports scan_en] [ports test_mode] [list {scan_in[19]}]]
set south_scan [concat [ports scan_out 15 0] [list {scan_out[19]}]]
place_edge_pins $north_scan north M5 $strip_west $strip_east
place_edge_pins $south_scan south M5 $strip_west $strip_east
foreach bit {16 17 18} {
  set x [expr {$field_x + $field_width * (2 * ($bit - 16) + 1) / 6.0}]
  place_edge_pins [list "scan_in\[$bit\]"] north M5 $x $x
  place_edge_pins [list "scan_out\[$bit\]"] south M5 $x $x
}

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Power grid
# M1 and M2 follow the rows and M5 straps cross them, as in the engines. The
# M8 and M9 mesh covers the die and takes the bumps on M9. M6 and M7 straps
# under it carry the current down to the M5 straps and the engines' M5
# supply pins: a via stack straight from M5 to M8 left M6 pads 1.5 um tall,
# over M6's 0.64 um limit, and M7 pads without end enclosure. pdngen's
# default cut arrays break the spacing of V5 to V8, so those connections get
# wider cut pitches.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.16 -spacing 4.84 -pitch 10.0 -offset 2.5
add_pdn_stripe -grid core -layer M7 -width 0.416 -spacing 4.584 -pitch 10.0 -offset 2.5
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.5
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram7_256x256 fakeram7_64x28} \
  -halo "$halo $halo $halo $halo"
add_pdn_connect -grid memories -layers {M4 M5}
define_pdn_grid -name engines -voltage_domains CORE -macro -cells idwt_engine
add_pdn_connect -grid engines -layers {M5 M6} -cut_pitch {0.078 0.078}
pdngen

# Ties
foreach {cell pin} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$pin
}

report_design_area
write_db $build/ijiraq_idwt/2_floorplan.odb
