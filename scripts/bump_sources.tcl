# Bump feed points of the top

set odb build/flow/ijiraq_idwt/2_floorplan.odb
if {[info exists ::env(BUMP_ODB)]} {
  set odb $::env(BUMP_ODB)
}
set layer M9
set pitch 50.0
set pad 16.0
set points_per_strap 4

proc fail {text} {
  puts "bumps: $text"
  puts "BUMPS FAIL"
  exit 1
}

if {![file exists $odb]} {
  fail "missing $odb"
}
puts "bumps: reading $odb"
read_db $odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] \
  [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]]
lassign $core_box core_x0 core_y0 core_x1 core_y1

# Find the straps of each rail on the bump layer
set straps [dict create]
foreach net {VDD VSS} {
  set db_net [$block findNet $net]
  if {$db_net eq "NULL"} {
    fail "no net $net"
  }
  dict set straps $net {}
  foreach swire [$db_net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      dict lappend straps $net [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
  }
  puts "bumps: $net has [llength [dict get $straps $net]] straps on $layer"
  if {![llength [dict get $straps $net]]} {
    fail "$net has no strap on $layer"
  }
}

# Lay out the bump array
# Each rail's bumps stand on a square lattice of the pitch, and the ground
# lattice is offset by half a pitch in both directions, so the array is a
# checkerboard centred on the core. A bump whose pad would overhang the core
# is left out.
set center_x [expr {($core_x0 + $core_x1) / 2}]
set center_y [expr {($core_y0 + $core_y1) / 2}]
set half [expr {$pad / 2}]
set offsets [dict create VDD [expr {-$pitch / 4}] VSS [expr {$pitch / 4}]]
set text ""
foreach net {VDD VSS} {
  set offset [dict get $offsets $net]
  set first_x [expr {$center_x + $offset - $pitch * floor(($center_x + $offset - $core_x0 - $half) / $pitch)}]
  set first_y [expr {$center_y + $offset - $pitch * floor(($center_y + $offset - $core_y0 - $half) / $pitch)}]
  set bumps 0
  set lines {}
  for {set bump_y $first_y} {$bump_y + $half <= $core_y1} {set bump_y [expr {$bump_y + $pitch}]} {
    for {set bump_x $first_x} {$bump_x + $half <= $core_x1} {set bump_x [expr {$bump_x + $pitch}]} {

      # Put points along each strap under the pad
      set points {}
      foreach strap [dict get $straps $net] {
        lassign $strap x0 y0 x1 y1
        if {$x1 <= $bump_x - $half || $x0 >= $bump_x + $half} {
          continue
        }
        set x [expr {($x0 + $x1) / 2}]
        for {set index 0} {$index < $points_per_strap} {incr index} {
          set y [expr {$bump_y - $half + $pad * ($index + 0.5) / $points_per_strap}]
          if {$y > $y0 && $y < $y1} {
            lappend points [format {["%s", %.3f, %.3f]} $layer $x $y]
          }
        }
      }
      if {![llength $points]} {
        fail [format "no %s strap under the bump at (%.1f, %.1f)" $net $bump_x $bump_y]
      }
      incr bumps
      lappend lines "  [join $points ", "],"
    }
  }
  puts [format "bumps: %s, %d bumps, the first at (%.1f, %.1f)" $net $bumps $first_x $first_y]
  append text "sources.$net = \[\n[join $lines \n]\n\]\n"
}

if {[info exists ::env(BUMP_OUT)]} {
  set stream [open $::env(BUMP_OUT) w]
  puts -nonewline $stream $text
  close $stream
  puts "bumps: wrote $::env(BUMP_OUT)"
} else {
  puts -nonewline $text
}
puts "BUMPS PASS"
