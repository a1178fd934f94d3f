# Routing of the nets that an ECO changed

# The ECO stage (eco.tcl) runs this session once for each routing pass
# (IDWT_ECO_PASS) in its scratch folder (IDWT_ECO_SCRATCH), which holds the
# repaired block as DEF, each pass's nets and the wires of the passes
# before. The session writes routed_PASS.tcl with its nets' wires
# (eco_wires.tcl) and route_drc_PASS.rpt with the router's markers.
source $::env(IDWT_ROOT)/flow/scripts/libraries.tcl
source $::env(IDWT_ROOT)/flow/scripts/eco_wires.tcl
set scratch $::env(IDWT_ECO_SCRATCH)
set pass $::env(IDWT_ECO_PASS)
set top_layer $::env(IDWT_ECO_TOP_LAYER)
set start [clock seconds]

# Read the repaired block
# The block comes from DEF, which carries none of the full route's stored
# pin access, so the router finds access for the new cells afresh.
read_def $scratch/repaired.def
set block [ord::get_db_block]

# Clear the wires of the nets that this pass and the ones before route
# A retry adds nets that kept their full route's wires (eco.tcl), and
# those wires go before the passes' own are drawn.
for {set index 1} {$index <= $pass} {incr index} {
  set names [open $scratch/pass_$index.txt]
  foreach name [split [string trim [read $names]] \n] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  close $names
}
for {set index 1} {$index < $pass} {incr index} {
  read_wires $block $scratch/routed_$index.tcl
}

# Read the nets to route
set names [open $scratch/pass_$pass.txt]
set changed [dict create]
foreach name [split [string trim [read $names]] \n] {
  dict set changed $name 1
}
close $names
foreach name [dict keys $changed] {
  if {[$block findNet $name] eq "NULL"} {
    error "eco route $pass: net $name is not in the repaired block"
  }
}
puts "eco route $pass: [dict size $changed] nets to route"

# Find the cells that the router must see as cells
# These are the cells with a pin on a changed net.
set kept_cells [dict create]
foreach name [dict keys $changed] {
  foreach iterm [[$block findNet $name] getITerms] {
    dict set kept_cells [[$iterm getInst] getName] 1
  }
}

# Hold every other net
# Special nets are neither routed nor given pin access, so the global
# router sees the changed nets alone. Their wiring is copied further down.
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $changed [$net getName]]} {
    $net setSpecial
    lappend held_nets $net
  }
}

# Route the changed nets globally
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
global_route -allow_congestion -verbose

# Mark the region that the router can reach
# The block is cut into 2 um squares, and every square within 5 um of a
# changed net's pins or guides is kept. The router works in windows of 7
# routing cells (4 um here) around the guides. Held wiring and cells
# outside the region are dropped, because the router's first pass sets up
# every window of the block with all that lies in it, and its time and
# memory grew with the region.
set square [expr {2 * [$block getDbUnitsPerMicron]}]
set margin [expr {5 * [$block getDbUnitsPerMicron]}]
set region [dict create]
set die [$block getDieArea]
set columns [expr {([$die xMax] - 1) / $square}]
set rows [expr {([$die yMax] - 1) / $square}]
proc mark_region {x1 y1 x2 y2} {
  global region square margin columns rows
  for {set i [expr {max(0, ($x1 - $margin) / $square)}]} {$i <= min($columns, ($x2 + $margin) / $square)} {incr i} {
    for {set j [expr {max(0, ($y1 - $margin) / $square)}]} {$j <= min($rows, ($y2 + $margin) / $square)} {incr j} {
      dict set region [list $i $j] 1
    }
  }
}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set pins [$net getTermBBox]
  mark_region [$pins xMin] [$pins yMin] [$pins xMax] [$pins yMax]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    mark_region [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
puts "eco route $pass: [dict size $region] of [expr {($columns + 1) * ($rows + 1)}] squares kept"

# Special wiring of a held net
# Held nets' shapes are gathered into one special net for each 1 um
# square, the square where the net first meets the region, while the nets
# themselves stay special without wiring. One special net for each held
# net ran the router out of memory in its first pass, and one for each
# 5 um square made it slow to set up a window. Shapes of one net stay in
# one special net, so that they merge as before.
set held_groups [dict create]
set held_by_net [dict create]
set group_size [$block getDbUnitsPerMicron]
proc held_swire {net x y} {
  global block held_groups held_by_net group_size
  if {$net ne "NULL" && [dict exists $held_by_net [$net getName]]} {
    return [dict get $held_by_net [$net getName]]
  }
  set group [list [expr {$x / $group_size}] [expr {$y / $group_size}]]
  if {![dict exists $held_groups $group]} {
    set group_net [odb::dbNet_create $block eco_held_[join $group _]]
    $group_net setSpecial
    dict set held_groups $group [odb::dbSWire_create $group_net ROUTED]
  }
  set swire [dict get $held_groups $group]
  if {$net ne "NULL"} {
    dict set held_by_net [$net getName] $swire
  }
  return $swire
}

# Whether a box touches the region
proc in_region {x1 y1 x2 y2} {
  global region square
  for {set i [expr {$x1 / $square}]} {$i <= $x2 / $square} {incr i} {
    for {set j [expr {$y1 / $square}]} {$j <= $y2 / $square} {incr j} {
      if {[dict exists $region [list $i $j]]} {
        return 1
      }
    }
  }
  return 0
}

# Copy one routed wire into special wiring
# Segments keep their drawn extension, so every box is stored with its
# exact outline and a shape type that the router does not extend again.
# A net none of whose shapes meets the region is dropped. Clock wires
# also get an obstruction as wide as their rule's extra spacing, because
# the router applies a non-default spacing only to nets that it routes.
proc hold_wire {net} {
  global block
  set tech [[ord::get_db] getTech]
  set wire [$net getWire]
  set shapes {}
  set inside {}
  foreach step [wire_steps $wire] {
    set values [lassign $step kind]
    switch $kind {
      path {
        lassign $values layer_name - rule_name
        set layer [$tech findLayer $layer_name]
        set rule NULL
        if {$rule_name ne ""} {
          set rule [$block findNonDefaultRule $rule_name]
          if {$rule eq "NULL"} {
            set rule [$tech findNonDefaultRule $rule_name]
          }
        }
        set half [hold_half_width $layer $rule]
        set have_point 0
      }
      point {
        lassign $values x y ext
        if {$ext eq ""} {
          set ext $half
        }
        if {$have_point && $x == $last_x && $y == $last_y} {
          set last_ext $ext
          continue
        }
        if {$have_point} {
          set box [hold_segment $half $last_x $last_y $last_ext $x $y $ext]
          lappend shapes [list $layer {*}$box]
          if {$inside eq "" && [in_region {*}$box]} {
            set inside [lrange $box 0 1]
          }
          if {$rule ne "NULL"} {
            set extra [expr {[[$rule getLayerRule $layer] getSpacing] - [$layer getSpacing]}]
            if {$extra > 0} {
              lappend shapes [list obstruction $layer [expr {[lindex $box 0] - $extra}] \
                [expr {[lindex $box 1] - $extra}] [expr {[lindex $box 2] + $extra}] [expr {[lindex $box 3] + $extra}]]
            }
          }
        }
        set last_x $x
        set last_y $y
        set last_ext $ext
        set have_point 1
      }
      via - tech_via {
        set name [lindex $values 0]
        set via [expr {$kind eq "via" ? [$block findVia $name] : [$tech findVia $name]}]
        lappend shapes [list $via $last_x $last_y]
        if {$inside eq "" && [in_region $last_x $last_y $last_x $last_y]} {
          set inside [list $last_x $last_y]
        }
        set layer [expr {[$via getTopLayer] eq $layer ? [$via getBottomLayer] : [$via getTopLayer]}]
        set half [hold_half_width $layer $rule]
        set last_ext $half
      }
      rect {
        lassign $values left bottom right top
        lappend shapes [list $layer [expr {$last_x + $left}] [expr {$last_y + $bottom}] \
          [expr {$last_x + $right}] [expr {$last_y + $top}]]
      }
    }
  }
  odb::dbWire_destroy $wire
  if {$inside eq ""} {
    return 0
  }
  set swire [held_swire $net {*}$inside]
  foreach shape $shapes {
    if {[lindex $shape 0] eq "obstruction"} {
      odb::dbObstruction_create $block {*}[lrange $shape 1 end]
    } else {
      odb::dbSBox_create $swire {*}$shape COREWIRE
    }
  }
  return 1
}

proc hold_half_width {layer rule} {
  if {$rule ne "NULL"} {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      return [expr {[$layer_rule getWidth] / 2}]
    }
  }
  return [expr {[$layer getWidth] / 2}]
}

proc hold_segment {half x1 y1 ext1 x2 y2 ext2} {
  if {$x1 > $x2 || $y1 > $y2} {
    lassign [list $x2 $y2 $ext2 $x1 $y1 $ext1] x1 y1 ext1 x2 y2 ext2
  }
  if {$y1 == $y2} {
    return [list [expr {$x1 - $ext1}] [expr {$y1 - $half}] [expr {$x2 + $ext2}] [expr {$y2 + $half}]]
  }
  return [list [expr {$x1 - $half}] [expr {$y1 - $ext1}] [expr {$x2 + $half}] [expr {$y2 + $ext2}]]
}

# Copy one master shape of a cell into special wiring
# The shape iterators have no usable Tcl binding, so the cell's placement
# is applied here. A shape outside the region is dropped.
proc hold_shape {inst net box} {
  set layer [$box getTechLayer]
  if {[$box isVia] || $layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} {
    return
  }
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  if {[$inst getOrient] in {MX R180}} {
    lassign [list [expr {[$master getHeight] - $y2}] [expr {[$master getHeight] - $y1}]] y1 y2
  }
  if {[$inst getOrient] in {MY R180}} {
    lassign [list [expr {[$master getWidth] - $x2}] [expr {[$master getWidth] - $x1}]] x1 x2
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    error "eco route: [$inst getName] has orientation [$inst getOrient]"
  }
  set placed [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  if {[in_region {*}$placed]} {
    odb::dbSBox_create [held_swire $net {*}[lrange $placed 0 1]] $layer {*}$placed COREWIRE
  }
}

# Copy the held nets' wiring
set held 0
foreach net $held_nets {
  if {[$net getWire] ne "NULL"} {
    incr held [hold_wire $net]
  }
}
puts "eco route $pass: $held nets held as special wiring after [expr {[clock seconds] - $start}] s"

# Replace every other standard cell by its shapes
# The router finds pin access for every cell whose class has one pin on a
# changed net, which is nearly every cell, and that took longer than the
# routing. Each other standard cell is therefore replaced by its pins and
# obstructions as special wiring, so that pin access runs on the kept
# cells alone. New wires reach M1 and V1 only at the kept cells' pins, so
# those layers of a replaced cell are kept only within 1 um of a kept
# cell. Pins on supply nets lie under the rails and are left out.
set near [dict create]
foreach name [dict keys $kept_cells] {
  set box [[$block findInst $name] getBBox]
  for {set i [expr {[$box xMin] / $group_size - 1}]} {$i <= [$box xMax] / $group_size + 1} {incr i} {
    for {set j [expr {[$box yMin] / $group_size - 1}]} {$j <= [$box yMax] / $group_size + 1} {incr j} {
      dict set near [list $i $j] 1
    }
  }
}
set lowest [[[[ord::get_db] getTech] findLayer M2] getNumber]
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [dict exists $kept_cells [$inst getName]]} {
    continue
  }
  set outline [$inst getBBox]
  set low [expr {[dict exists $near [list [expr {[$outline xMin] / $group_size}] [expr {[$outline yMin] / $group_size}]]]
    || [dict exists $near [list [expr {[$outline xMax] / $group_size}] [expr {[$outline yMax] / $group_size}]]]}]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {$low || ([$box getTechLayer] ne "NULL" && [[$box getTechLayer] getNumber] >= $lowest)} {
          hold_shape $inst [$iterm getNet] $box
        }
      }
    }
  }
  foreach box [[$inst getMaster] getObstructions] {
    if {$low || ([$box getTechLayer] ne "NULL" && [[$box getTechLayer] getNumber] >= $lowest)} {
      hold_shape $inst NULL $box
    }
  }
  odb::dbInst_destroy $inst
  incr removed
}
foreach net $held_nets {
  if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco route $pass: $removed cells held as fixed shapes after [expr {[clock seconds] - $start}] s"

# Route the changed nets in detail
set drt_limit {}
if {[info exists ::env(IDWT_DRT_END_ITER)]} {
  set drt_limit [list -droute_end_iter $::env(IDWT_DRT_END_ITER)]
}
detailed_route -output_drc $scratch/route_drc_$pass.rpt -verbose 1 {*}$drt_limit
puts "eco route $pass: routed after [expr {[clock seconds] - $start}] s"

# Name the held nets at each marker
# Held wiring cannot move, so a marker against it stays. The nets whose
# shapes make up a held group at a marker are written out, and eco.tcl
# routes the pass again with them.
set members [dict create]
dict for {name swire} $held_by_net {
  dict lappend members [[$swire getNet] getName] $name
}
set drc [open $scratch/route_drc_$pass.rpt]
set conflicts [dict create]
foreach group [regexp -all -inline {net:eco_held_[0-9]+_[0-9]+} [read $drc]] {
  set group [string range $group 4 end]
  if {[dict exists $members $group]} {
    foreach name [dict get $members $group] {
      if {![dict exists $changed $name]} {
        dict set conflicts $name 1
      }
    }
  }
}
close $drc
set file [open $scratch/conflicts_$pass.txt w]
puts -nonewline $file [join [dict keys $conflicts] \n]
close $file
puts "eco route $pass: [dict size $conflicts] held nets at the markers"

# Check that the routes stayed inside the region
# Every new wire, widened by 1 um, must lie in squares of the region, so
# that no dropped shape was within reach of it.
set reach [$block getDbUnitsPerMicron]
foreach name [dict keys $changed] {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach step [wire_steps $wire] {
    set values [lassign $step kind]
    if {$kind eq "path"} {
      set last {}
    }
    if {$kind ne "point"} {
      continue
    }
    lassign $values x y
    if {$last eq ""} {
      set last [list $x $y]
    }
    lassign $last last_x last_y
    set x1 [expr {max(0, min($x, $last_x) - $reach)}]
    set y1 [expr {max(0, min($y, $last_y) - $reach)}]
    set x2 [expr {min([$die xMax] - 1, max($x, $last_x) + $reach)}]
    set y2 [expr {min([$die yMax] - 1, max($y, $last_y) + $reach)}]
    for {set i [expr {$x1 / $square}]} {$i <= $x2 / $square} {incr i} {
      for {set j [expr {$y1 / $square}]} {$j <= $y2 / $square} {incr j} {
        if {![dict exists $region [list $i $j]]} {
          error "eco route $pass: net $name runs near ($x, $y), within 1 um of a square that was dropped"
        }
      }
    }
    set last [list $x $y]
  }
}

# Write the routed nets' wires
set written [write_wires $block [dict keys $changed] $scratch/routed_$pass.tcl]
puts "eco route $pass: wrote the wires of $written nets"
