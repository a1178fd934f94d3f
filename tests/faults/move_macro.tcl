# Deliberate test fault: move one macro
read_db $::env(FAULT_ODB)

# Shift the first macro by name 10 um east
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set name [lindex [lsort $macros] 0]
set inst [$block findInst $name]
set location [$inst getLocation]
set step [expr {10 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setLocation [expr {[lindex $location 0] + $step}] [lindex $location 1]
$inst setPlacementStatus $status
puts "fault: moved $name by 10 um"

write_db $::env(FAULT_ODB)
