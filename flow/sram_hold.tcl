# delay chains on SRAM inputs
# The SRAM views ask 50 ps of hold on every input. repair_timing stopped on their data pins with RSZ-0064
# after the tree, and at global route it spent 2,500 iterations without moving the worst of them. Each SRAM
# input short of hold gets a chain of BUFx2, about 10 ps each at FF, 10 ps beyond the miss, as long as its
# setup keeps 200 ps. The caller has estimated the parasitics and opens the incremental global route, which
# routes the chains' nets when the caller closes it.
set block [ord::get_db_block]

# pins and chain lengths first, so that no insertion waits for a timing update
set chains {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] ne "SIGNAL"} continue
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set hold [get_property [get_pins $name] slack_min]
    set setup [get_property [get_pins $name] slack_max]
    if {$hold eq "" || $hold >= 0 || $setup eq "" || $setup < 200} continue
    set box [$iterm getBBox]
    lappend chains [list $name [expr {int(ceil((10.0 - $hold) / 10.0))}] \
      [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]]
  }
}

# insertions on placement estimates
# Under global-route parasitics each insert_buffer re-routed its nets at once: 3,442 insertions took 40 minutes.
# On placement estimates nothing is routed until the caller ends the incremental route.
estimate_parasitics -placement
set chain_buffers 0
foreach chain $chains {
  lassign $chain name count location
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $name] -location $location \
      -buffer_name sram_delay_$chain_buffers -net_name sram_delay_${chain_buffers}_net
    incr chain_buffers
  }
}
puts "sram_hold: $chain_buffers delay buffers on [llength $chains] SRAM inputs"
