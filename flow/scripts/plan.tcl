# Floorplan sizes shared by both levels

# A 2.16 um step is a whole number of rows (0.27 um), sites (0.054 um) and
# M4 and M5 tracks (0.048 um), so an engine placed on it lines up with the
# top's rows and tracks.
set grid 2.16
set margin $grid
set utilization 0.48
set halo 2.0

# Top strips from west to east
set ingress_strip 24.0
set bank_width 33.25
set bank_height 84.0
set pin_channel 24.0
set pair_gap 4.32
set crossing 30.0
set trunk 20.0
set engine_channel 4.32
set egress_strip 16.0
set field_width [expr {3 * (2 * $bank_width + $pin_channel) + 2 * $pair_gap}]
set field_height [expr {4 * $bank_height + $crossing}]

# Top die for a given engine width: the strips set the width, and the die is
# a 4:3 landscape rectangle
proc top_die {engine_width} {
  global grid margin ingress_strip field_width trunk egress_strip
  set width [expr {$ingress_strip + $field_width + $trunk + $engine_width + $egress_strip + 2 * $margin}]
  set width [expr {ceil($width / $grid) * $grid}]
  set height [expr {ceil(0.75 * $width / $grid) * $grid}]
  return [list $width $height]
}
