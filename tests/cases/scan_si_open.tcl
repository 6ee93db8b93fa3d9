# usage: openroad -exit tests/cases/scan_si_open.tcl, with QFM_ODB (placed), QFM_CHAINS (its chain report) and QFM_BAD_ODB (the copy to write)
read_db $::env(QFM_ODB)
set block [ord::get_db_block]

# the 300th flop of chain 7
set position 0
set chain ""
set report [open $::env(QFM_CHAINS)]
while {[gets $report line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> chain]} continue
  if {$chain == 7 && [incr position] == 300} { set flop [$block findInst [string trim $line]] }
}
close $report

[$flop findITerm SI] disconnect
puts "disconnected SI of [$flop getName] in chain 7"

write_db $::env(QFM_BAD_ODB)
