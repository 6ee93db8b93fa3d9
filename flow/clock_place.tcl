# lowest tree buffers by their loads
# Where a branch point of the tree falls on the SRAM field, the builder's buffer is legalized to the nearest free
# rows, which can be a pin channel far from the buffer's own loads. In the run of bdd0d0f,
# clkbuf_3_0_0_u_pack.pack_clk stood at (144.1, 67.8) um, 70 to 85 um east of its 15 leaf buffers, whose inputs
# then saw 576 ps of slew. A leaf buffer, or a builder buffer that drives only leaf buffers and registers, that
# stands more than ::clock_place_distance um from the centroid of its loads is moved there, so that the long wire
# runs to it alone. A centroid on a macro leaves the buffer where it is. The levels above keep the builder's
# places: in a trial that moved them too, the pack's gate ended up driving a 67 um wire to a root buffer that
# then ran 107 um back, and the pack's branch came out 100 ps late. Leaves go first, so that their drivers see
# them where they end up. Detailed placement legalizes the moved buffers afterwards.
if {![info exists ::clock_place_distance]} { set ::clock_place_distance 30.0 }

proc clock_place_on_macro {x y macros} {
  foreach box $macros {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}

proc clock_place {} {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
      [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
  }
  set moved 0
  set worst 0.0
  foreach inst [lsort -command clock_place_level [$block getInsts]] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set loads {}
    set upper 0
    foreach iterm [$output getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set load [$iterm getInst]
      if {[string match BUF* [[$load getMaster] getName]] && ![string match clkbuf_leaf_* [$load getName]]} { incr upper }
      set box [$load getBBox]
      lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
    }
    if {[llength $loads] < 2 || $upper} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
      set sum_x [expr {$sum_x + [lindex $load 0]}]
      set sum_y [expr {$sum_y + [lindex $load 1]}]
    }
    set x [expr {$sum_x / [llength $loads]}]
    set y [expr {$sum_y / [llength $loads]}]
    set box [$inst getBBox]
    set old_x [expr {[$box xMin] / 1000.0}]
    set old_y [expr {[$box yMin] / 1000.0}]
    set distance [expr {abs($x - $old_x) + abs($y - $old_y)}]
    if {$distance <= $::clock_place_distance || [clock_place_on_macro $x $y $macros]} continue
    $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    $inst setPlacementStatus PLACED
    puts [format "clock_place: %s from (%.1f, %.1f) to (%.1f, %.1f) um, %d loads" [$inst getName] $old_x $old_y $x $y \
      [llength $loads]]
    set worst [expr {max($worst, $distance)}]
    incr moved
  }
  puts [format "clock_place: %d lowest tree buffers moved to their loads, the farthest %.1f um away" $moved $worst]
  return $moved
}

# leaves first, then the builder's levels from the deepest up
proc clock_place_level {a b} {
  return [expr {[clock_place_rank $b] - [clock_place_rank $a]}]
}
proc clock_place_rank {inst} {
  set name [$inst getName]
  if {[string match clkbuf_leaf_* $name]} { return 100 }
  if {[regexp {^clkbuf_(\d+)_} $name -> level]} { return $level }
  return -1
}

for {set pass 1} {$pass <= 4} {incr pass} {
  if {![clock_place]} break
}
