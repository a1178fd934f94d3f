# Spare cells at the bank grant

# place.tcl sources this after global placement and before scan stitching,
# because the spare flops must join a chain.
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "ijiraq_idwt"} {
  error "spares: source this from place.tcl with ijiraq_idwt loaded"
}
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Find the bank grant from the arbiter's candidate and grant registers
# The arbiter's cells spread across the read root, and a change to the
# grant rule lands at these registers, so the spares go beside them rather
# than at the centroid of the whole arbiter.
set xs {}
set ys {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {([string match "u_arbiter/candidate_*" $name] || [string match "u_arbiter/grant_*" $name]) \
      && [$inst isPlaced]} {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
}
if {![llength $xs]} {
  puts "spares: no candidate or grant register found, using every arbiter cell"
  foreach inst [$block getInsts] {
    if {[string match "u_arbiter/*" [$inst getName]] && [$inst isPlaced]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
}
if {![llength $xs]} {
  error "spares: no placed arbiter cells"
}
puts "spares: [llength $xs] grant and candidate registers"
set root_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set root_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
puts [format "spares: bank grant at %.1f %.1f um" [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]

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

# Tie cell for one row of spares
# Each row of eight gates gets its own tie, which keeps every tie net under
# the placement's fanout limit of 24 so that repair leaves it alone.
set step [expr {2 * $dbu}]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
proc spare_tie {row} {
  global block tie_master root_x root_y step
  set name spare_tie_$row
  set net [$block findNet ${name}_lo]
  if {$net ne "NULL"} {
    return $net
  }
  set tie [odb::dbInst_create $block $tie_master $name]
  set net [odb::dbNet_create $block ${name}_lo]
  [$tie findITerm L] connect $net
  $tie setLocation [expr {$root_x - $step}] [expr {$root_y + $row * $step}]
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1
  return $net
}

# Create the gates with their inputs tied low
# The gates are dont_touch, so that repair neither removes nor resizes them.
set count 0
foreach {name copies} $mix {
  set master [$db findMaster $name]
  for {set i 0} {$i < $copies} {incr i} {
    set row [expr {$count / 8}]
    set tie_net [spare_tie $row]
    set inst [odb::dbInst_create $block $master spare_gate_$count]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        [$inst findITerm [$mterm getName]] connect $tie_net
      }
    }
    $inst setLocation [expr {$root_x + ($count % 8) * $step}] [expr {$root_y + $row * $step}]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    incr count
  }
}

# Create two scan flops on the ungated core clock
# They are built as scan flops, since the swap has already run, with SE on
# scan_en and SI held there until stitching. They stay free of dont_touch,
# because the tree builder must reach them.
set clock_net [[$block findBTerm core_clk] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
set flop_master [$db findMaster SDFHx1_ASAP7_75t_L]
set flop_tie [spare_tie [expr {($count + 7) / 8}]]
for {set i 0} {$i < 2} {incr i} {
  set inst [odb::dbInst_create $block $flop_master spare_flop_$i]
  [$inst findITerm CLK] connect $clock_net
  [$inst findITerm D] connect $flop_tie
  [$inst findITerm SE] connect $enable_net
  [$inst findITerm SI] connect $enable_net
  $inst setLocation [expr {$root_x - ($i + 2) * $step}] $root_y
  $inst setPlacementStatus PLACED
}
# Connect the spares' supplies
# global_connect skips dont_touch cells, so the spares' flag is lifted
# around it.
set kept {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [string match spare_* [$inst getName]]} {
    lappend kept $inst
    $inst setDoNotTouch 0
  }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
puts "spares: $count gates and 2 flops at the bank grant"
