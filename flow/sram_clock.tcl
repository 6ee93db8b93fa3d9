set block [ord::get_db_block]

# sram clock pins onto the register tree
# Each pin joins the leaf net that passes nearest, judged by the registers on it, so that the SRAM is clocked
# with the registers around it and adds little wire to the net.
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend pending $output }
      } elseif {[regexp {^(S?DFF|SDF)} $master]} {
        set box [$inst getBBox]
        lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {[llength $registers]} { lappend leaves [list $net $registers] }
  }
  return $leaves
}

set leaves_of [dict create]
set feed_distance 15000
set sram_feed_buffer BUFx12_ASAP7_75t_SL
set feed_count 0
set sram_feeds [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name root_name
  if {![dict exists $leaves_of $root_name]} {
    set leaves [leaf_nets [$block findNet $root_name]]
    if {![llength $leaves]} { error "post_cts: clock $root_name has no leaf net" }
    dict set leaves_of $root_name $leaves
  }
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves_of $root_name] {
    lassign $leaf net registers
    foreach register $registers {
      lassign $register register_x register_y
      set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }

  # every SRAM gets a buffer of its own at its clock pins
  # Each clock pin of the SRAM models loads 25 fF, several times a leaf's registers. On the leaf nets themselves,
  # the FIFO SRAMs' two pins took one leaf of 12 registers to 75 ps of clock slew at TT against the limit of 60
  # (run of bdd0d0f). Near the registers the buffer is fed from the net that feeds the nearest leaf, beside that
  # leaf's own buffer. A pin far from any register is fed two levels up the tree: fed one level up, the buffer and
  # its wire made the SRAM the latest sink, about 25 ps after the registers. Both pins of a two-port SRAM share
  # the buffer.
  set feed_key [list $inst_name $root_name]
  if {[dict exists $sram_feeds $feed_key]} {
    lassign [dict get $sram_feeds $feed_key] feed name
    $iterm connect $feed
    puts "post_cts: $inst_name/$pin_name on $name with the SRAM's other clock pin"
    continue
  }
  set levels [expr {$best_distance > $feed_distance ? {1 2} : {1}}]
  set source_net $best
  foreach level $levels {
    set driver ""
    foreach source_iterm [$source_net getITerms] {
      if {[[$source_iterm getMTerm] getIoType] eq "OUTPUT"} { set driver [$source_iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set source_net [[$driver findITerm A] getNet]
  }
  set name "sram_clock_feed_[incr feed_count]"
  # net and buffer get different names, as in clock_balance.tcl
  set feed [odb::dbNet_create $block ${name}_net]
  $feed setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_feed_buffer] $name]
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $feed
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $iterm connect $feed
  dict set sram_feeds $feed_key [list $feed $name]
  puts "post_cts: $inst_name/$pin_name on $name, fed from [$source_net getName] above [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um from its nearest register"
}
