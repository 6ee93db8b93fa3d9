# usage: openroad -exit scripts/pin_list.tcl, with QFM_ODB (a database) and QFM_PIN_LIST (the list to write)
if {![info exists ::env(QFM_ODB)] || ![file exists $::env(QFM_ODB)]} {
  puts "pin_list: no database (QFM_ODB)"
  exit 1
}
read_db $::env(QFM_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} { puts "pin_list: $::env(QFM_ODB) holds no block"; exit 1 }

set die [$block getDieArea]
set lines [list [format "die %d %d %d %d" [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
foreach bterm [$block getBTerms] {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  if {[llength $boxes] == 0} { lappend boxes "unplaced" }
  lappend lines "pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] [join [lsort $boxes] { ; }]"
}

set list [open $::env(QFM_PIN_LIST) w]
puts $list [join [lsort $lines] \n]
close $list
puts "pin_list: [expr {[llength $lines] - 1}] pins of $::env(QFM_ODB)"
