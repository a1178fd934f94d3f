# Frozen macro check

proc read_places {path} {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    puts "macro check: cannot read $path: $message"
    exit 1
  }
  set block [[$db getChip] getBlock]
  set places [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set location [$inst getLocation]
    dict set places [$inst getName] [list [[$inst getMaster] getName] [lindex $location 0] [lindex $location 1] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  odb::dbDatabase_destroy $db
  return $places
}

# Read both databases
# Every block instance of the start, engine or SRAM, must keep its master,
# location, orientation and placement status in the final database.
set start_path $::env(MACRO_START)
set final_path $::env(MACRO_FINAL)
puts "macro check: start $start_path"
set start [read_places $start_path]
puts "macro check: final $final_path"
set final [read_places $final_path]
puts "macro check: [dict size $start] macros in the start, [dict size $final] in the final database"

if {[dict size $start] == 0} {
  puts "macro check: FAIL, the start database holds no macro"
  exit 1
}

# Compare each macro
set differences 0
dict for {name place} $start {
  if {![dict exists $final $name]} {
    puts "macro check: $name removed"
    incr differences
    continue
  }
  set now [dict get $final $name]
  if {$now ne $place} {
    puts "macro check: $name moved, start {$place}, final {$now}"
    incr differences
  }
}
dict for {name place} $final {
  if {![dict exists $start $name]} {
    puts "macro check: $name added, {$place}"
    incr differences
  }
}

if {$differences > 0} {
  puts "macro check: FAIL, $differences of [dict size $start] macros differ"
  exit 1
}
puts "macro check: PASS, [dict size $start] macros unchanged"
