# The tree builder hangs the clock gates and the axi_clk divider on a tree of their own and balances it
# coarsely: gate branches came out up to 100 ps apart, and axi_clk reached 695 ps at SS. Each of these cells is
# moved to the tree net whose arrival, plus the cell's own delay down to its registers, comes closest to the
# median arrival at the registers that hang directly on the tree.
# After the tree the arrivals come from placement estimates; global_route.tcl sources this file again with
# ::clock_balance_parasitics set to -global_routing and a feed buffer prefix of its own for each round.
if {![info exists ::clock_balance_parasitics]} { set ::clock_balance_parasitics -placement }
if {![info exists ::clock_balance_prefix]} { set ::clock_balance_prefix clock_feed }
set block [ord::get_db_block]
set clock_buffer BUFx12_ASAP7_75t_SL
set near_distance 40.0
set feed_length 100.0

proc late_arrival {pin} {
  set corner [lindex $::env(CORNERS) 0]
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> path_corner] || $path_corner ne $corner} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {$latest eq "" || $time > $latest} { set latest $time }
  }
  $paths finish
  return $latest
}

proc iterm_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc is_register {master} {
  return [regexp {^(S?DFF|SDF)} $master]
}

# loads of a net, through buffers
proc loads_below {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend pending $output }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# delay buffers out
# The builder delays the register tree by about 100 ps to meet the late gate branches. The gates are moved
# instead, so its delay buffers are taken out first.
set delay_buffers 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr delay_buffers
}
puts "clock_balance: $delay_buffers delay buffers taken out"

set_propagated_clock [all_clocks]
# on global routes the caller has estimated them, before its incremental route began
if {$::clock_balance_parasitics eq "-placement"} {
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

# tree nets of clk with their arrival
# Each net is timed at its driver's output, or at the port for the root net.
set tree_nets {}
set direct_registers {}
set gates {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set driver $iterm }
  }
  if {$driver eq ""} {
    set arrival ""
    foreach iterm [$net getITerms] {
      if {$arrival eq ""} { set arrival [late_arrival [iterm_pin $iterm]] }
    }
    set box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
    set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
  } else {
    set arrival [late_arrival [iterm_pin $driver]]
    set location [center [$driver getInst]]
  }
  lappend tree_nets [list $net $arrival {*}$location]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend pending $output }
    } elseif {[string match ICG* $master]} {
      lappend gates [list $iterm [loads_below [[$inst findITerm GCLK] getNet]]]
    } elseif {[string match u_clock_gen.divider_q* [$inst getName]]} {
      set axi_sinks {}
      foreach pin [sta::all_registers -clock_pins] {
        set paths [[lindex [$pin vertices] 0] path_iterator rise max]
        while {[$paths has_next]} {
          if {[regexp {^\S+ \S+ \S+ axi_clk } [[$paths next] tag]]} {
            lappend axi_sinks [sta::sta_to_db_pin $pin]
            break
          }
        }
        $paths finish
      }
      lappend gates [list $iterm $axi_sinks]
    } elseif {[is_register $master]} {
      lappend direct_registers [late_arrival [iterm_pin $iterm]]
    }
  }
}
set target [median $direct_registers]
puts "clock_balance: [llength $tree_nets] tree nets, [llength $direct_registers] registers on them, median arrival [format %.1f $target] ps"

# each gate to its best net
# Every gate already moved onto a net counts as 4 ps more on it, so that the gates spread over the nets.
set moves {}
set assigned [dict create]
foreach gate $gates {
  lassign $gate iterm sinks
  set inst [$iterm getInst]
  set times {}
  foreach sink $sinks {
    set master [[[$sink getInst] getMaster] getName]
    if {[is_register $master]} { lappend times [late_arrival [iterm_pin $sink]] }
  }
  if {![llength $times]} continue
  set arrival [late_arrival [iterm_pin $iterm]]
  set wanted [expr {$target - ([mean $times] - $arrival)}]
  lassign [center $inst] x y

  # nearby nets first; a far net gets a buffer chain of its own, one buffer every 100 um along the way
  set best ""
  # on global routes a round corrects the tree stage's moves: near nets only, and only where one beats the gate's
  # present arrival
  set correction [expr {$::clock_balance_parasitics eq "-global_routing"}]
  foreach far {0 1} {
    if {$far && $correction} break
    foreach entry $tree_nets {
      lassign $entry net net_arrival net_x net_y
      set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
      if {!$far && $distance > $near_distance} continue
      set added [expr {!$far && [dict exists $assigned $net] ? [dict get $assigned $net] : 0}]
      set feeds [expr {$far ? max(1, int(ceil($distance / $feed_length))) : 0}]
      set estimate [expr {$net_arrival + 30.0 * $feeds + 0.15 * $distance + 4.0 * $added}]
      set miss [expr {abs($estimate - $wanted)}]
      if {$best eq "" || $miss < [lindex $best 1]} { set best [list $net $miss $far $net_x $net_y] }
    }
    if {$best ne "" && [lindex $best 1] < 15.0} break
  }
  if {$correction && ($best eq "" || [lindex $best 1] >= abs($arrival - $wanted))} {
    puts [format "clock_balance: %s stays, wanted %.1f ps, arrival %.1f ps" [$inst getName] $wanted $arrival]
    continue
  }
  lappend moves [list $iterm $wanted $arrival {*}$best]
  if {![lindex $best 2]} { dict incr assigned [lindex $best 0] }
}

# moves
# All moves are chosen on the timing of the unchanged tree, then made.
set feed_count 0
foreach move $moves {
  lassign $move iterm wanted arrival net miss far net_x net_y
  set old [$iterm getNet]
  if {$net eq $old} continue
  $iterm disconnect
  if {$far} {
    lassign [center [$iterm getInst]] x y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    set stages [expr {max(1, int(ceil($distance / $feed_length)))}]
    set driver_net $net
    for {set stage 0} {$stage < $stages} {incr stage} {
      set name "${::clock_balance_prefix}_[incr feed_count]"
      # Net and buffer get different names. With one name, the extraction's nodes on the net read as pins of the
      # buffer (STA-1652) until the final stage renamed the net, and hold read before it was up to 86 ps off.
      set feed [odb::dbNet_create $block ${name}_net]
      $feed setSigType CLOCK
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] $name]
      [$buffer findITerm A] connect $driver_net
      [$buffer findITerm Y] connect $feed
      # half a stage from each end, so that the chain's first buffer does not sit on its driver's supply rails
      set fraction [expr {($stage + 0.5) / $stages}]
      $buffer setLocation [expr {round(($net_x + $fraction * ($x - $net_x)) * 1000)}] \
        [expr {round(($net_y + $fraction * ($y - $net_y)) * 1000)}]
      $buffer setPlacementStatus PLACED
      set driver_net $feed
    }
    $iterm connect $driver_net
  } else {
    $iterm connect $net
  }
  puts [format "clock_balance: %s from %s to %s%s, wanted %.1f ps, arrival was %.1f ps" [[$iterm getInst] getName] \
    [$old getName] [$net getName] [expr {$far ? " through $stages buffers" : ""}] $wanted $arrival]
}

# buffers left without loads
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] > 1} continue
    if {$output ne "NULL" && [llength [$output getBTerms]]} continue
    if {$output ne "NULL" && [$output getSigType] ne "CLOCK"} continue
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [$input getSigType] ne "CLOCK"} continue
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
    incr removed
  }
}
# on global routes the caller estimates them again once its incremental route has routed the changed nets
if {$::clock_balance_parasitics eq "-placement"} {
  estimate_parasitics -placement
}
