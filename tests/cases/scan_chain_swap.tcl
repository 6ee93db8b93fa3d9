# usage: openroad -exit tests/cases/scan_chain_swap.tcl, with QFM_ODB (placed), QFM_CHAINS (its chain report) and QFM_BAD_ODB (the copy to write)
read_db $::env(QFM_ODB)
set block [ord::get_db_block]

# flops of chain 3 in stitch order
set order {}
set chain ""
set report [open $::env(QFM_CHAINS)]
while {[gets $report line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> chain]} continue
  if {$chain == 3} { lappend order [$block findInst [string trim $line]] }
}
close $report

# swap positions 100 and 200, so that length and inversion stay as reported
set first [lindex $order 99]
set second [lindex $order 199]
set first_next [[lindex $order 100] findITerm SI]
set second_next [[lindex $order 200] findITerm SI]
set first_in [[$first findITerm SI] getNet]
set second_in [[$second findITerm SI] getNet]
set first_out [[$first findITerm QN] getNet]
set second_out [[$second findITerm QN] getNet]
foreach iterm [list [$first findITerm SI] [$second findITerm SI] $first_next $second_next] { $iterm disconnect }
[$first findITerm SI] connect $second_in
[$second findITerm SI] connect $first_in
$first_next connect $second_out
$second_next connect $first_out
puts "swapped [$first getName] and [$second getName] in chain 3"

write_db $::env(QFM_BAD_ODB)
