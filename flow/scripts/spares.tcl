# Spare cells at the read root

source $::env(IDWT_ROOT)/flow/scripts/libraries.tcl

read_db $build/$level/3_place.odb
read_sdc $::env(IDWT_ROOT)/flow/sdc/$level.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the read root from the arbiter's cells
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match "u_arbiter/*" [$inst getName]]} {
    set box [$inst getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
}
if {[llength $xs] == 0} {
  puts "spares: no arbiter cells found"
  exit 1
}
set root_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set root_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
puts [format "spares: read root at %.1f %.1f um" [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]

# Mix of gates for a change of about 40 gates on the bank-enable path
set mix {
  NAND2x2_ASAP7_75t_L 8
  NOR2x1_ASAP7_75t_L 8
  INVx2_ASAP7_75t_L 8
  AOI22x1_ASAP7_75t_L 4
  OAI22x1_ASAP7_75t_L 4
  AND2x2_ASAP7_75t_L 4
  OR2x2_ASAP7_75t_L 4
  AO21x1_ASAP7_75t_L 2
  XOR2x2_ASAP7_75t_L 2
}
set db [ord::get_db]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie [odb::dbInst_create $block $tie_master spare_tie]
set tie_net [odb::dbNet_create $block spare_tie_lo]
[$tie findITerm L] connect $tie_net
$tie setLocation $root_x $root_y
$tie setPlacementStatus PLACED

# Create the gates with their inputs tied low
set count 0
set step [expr {2 * $dbu}]
foreach {name copies} $mix {
  set master [$db findMaster $name]
  for {set i 0} {$i < $copies} {incr i} {
    set inst [odb::dbInst_create $block $master spare_gate_$count]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        [$inst findITerm [$mterm getName]] connect $tie_net
      }
    }
    $inst setLocation [expr {$root_x + ($count % 8) * $step}] [expr {$root_y + ($count / 8) * $step}]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    incr count
  }
}

# Create two flops on the ungated core clock
# They stay free of dont_touch, because the tree builder must reach them.
set clock_net [$block findNet core_clk]
set flop_master [$db findMaster DFFHQNx1_ASAP7_75t_L]
for {set i 0} {$i < 2} {incr i} {
  set inst [odb::dbInst_create $block $flop_master spare_flop_$i]
  [$inst findITerm CLK] connect $clock_net
  [$inst findITerm D] connect $tie_net
  $inst setLocation [expr {$root_x - ($i + 1) * $step}] $root_y
  $inst setPlacementStatus PLACED
}
puts "spares: $count gates and 2 flops at the read root"

# Legalize the new cells and connect their supplies
global_connect
detailed_placement
check_placement
write_db $build/$level/3_place_spares.odb
