source $::env(SCRIPTS_DIR)/load.tcl
set from $::env(QFM_ECO_FROM)
set to $::env(QFM_ECO_TO)
load_design $from.odb $from.sdc

proc fail {message} {
  puts "eco: FAIL $message"
  exit 1
}

# attempts
# A route that stops with DRT-1231 is not run again in the same session: there the second route started from the
# first one's 804 markers and ended with them. The session records the pins that the message names and stops;
# eco-retry in flow/eco.mk starts the round again, at most four times, and each later attempt also takes the
# wires off those pins' nets before routing.
set attempt [expr {[info exists ::env(QFM_ECO_ATTEMPT)] ? $::env(QFM_ECO_ATTEMPT) : 1}]
if {$attempt ni {1 2 3 4}} { fail "attempt '$attempt' is not 1 to 4" }
set retry_flag $::env(RESULTS_DIR)/${to}_retry
set free_pins_file $::env(RESULTS_DIR)/${to}_free_pins.txt
file delete $retry_flag
set free_pins {}
if {$attempt == 1} {
  file delete $free_pins_file
} else {
  if {![file readable $free_pins_file]} { fail "attempt $attempt, and $free_pins_file, the pins of the last DRT-1231, is missing" }
  set source [open $free_pins_file]
  set free_pins [lsearch -all -inline -not [split [read $source] \n] {}]
  close $source
  if {![llength $free_pins]} { fail "attempt $attempt, and $free_pins_file names no pin" }
}

# settings
set eco_dir $::env(QFM_ECO_DIR)
set margin $::env(HOLD_SLACK_MARGIN)
set setup_margin $::env(SETUP_SLACK_MARGIN)
set max_cells $::env(ECO_MAX_CELLS)
set worst $::env(ECO_WORST)
set kinds $::env(ECO_KINDS)
set avoid $::env(ECO_AVOID)
foreach value [list $margin $setup_margin $max_cells $worst] {
  if {![string is double -strict $value]} { fail "setting '$value' does not parse" }
}
foreach kind $kinds {
  if {$kind ni {hold slew setup clock}} { fail "ECO_KINDS takes hold, slew, setup and clock, not '$kind'" }
}
if {[llength $avoid] ni {0 4} || ($avoid ne "" && ![string is list $avoid])} { fail "ECO_AVOID '$avoid' is not x1 y1 x2 y2" }
set block [ord::get_db_block]
set record_file $::env(QFM_ECO_RECORD)
set route_report $::env(REPORTS_DIR)/${from}_drc.rpt
if {![file readable $route_report]} { fail "$route_report, the marker report of $from, is missing" }
proc count_markers {file_name} {
  set source [open $file_name]
  set count [regexp -all -line {^violation type} [read $source]]
  close $source
  return $count
}
set markers_before [count_markers $route_report]

# misses from the timing sessions
set hold_slack [dict create]
set hold_setup [dict create]
set setup_misses [dict create]
set slew_misses [dict create]
set slew_pins [dict create]
set clock_pins [dict create]
proc keep_lower {name key value} {
  upvar 1 $name table
  if {![dict exists $table $key] || $value < [lindex [dict get $table $key] 0]} { return 1 }
  return 0
}
foreach mode {func shift} {
  foreach corner {fast slow} {
    set file $eco_dir/${from}_${mode}_$corner.txt
    if {![file readable $file]} { fail "$file is missing" }
    set source [open $file]
    foreach line [split [read $source] \n] {
      if {$line eq ""} continue
      set kind [lindex $line 0]
      set fields [llength $line]
      if {$kind eq "hold" && $fields == 4} {
        lassign $line - name hold setup
        if {$hold ne "none" && [keep_lower hold_slack [list $name $corner] $hold]} {
          dict set hold_slack [list $name $corner] $hold
        }
        if {$corner eq "slow" && $setup ne "none" && [keep_lower hold_setup $name $setup]} {
          dict set hold_setup $name $setup
        }
      } elseif {$kind eq "setup" && (($fields == 4 && [lindex $line 3] eq "none") || ($fields in {5 7 9} && [lindex $line 3] ne "none"))} {
        # the slowest cells of the path, slowest first, as pairs of instance and master
        lassign $line - name slack
        set cells [expr {$fields == 4 ? {} : [lrange $line 3 end]}]
        if {[keep_lower setup_misses $name $slack]} { dict set setup_misses $name [list $slack $cells $mode $corner] }
      } elseif {$kind eq "slew" && $fields in {5 6}} {
        lassign $line - name slew limit inst master
        set over [expr {$limit - $slew}]
        if {[keep_lower slew_misses $inst $over]} { dict set slew_misses $inst [list $over $name $master $slew $limit $mode $corner] }
        if {$inst ne "none" && (![dict exists $slew_pins $inst] || $name ni [dict get $slew_pins $inst])} {
          dict lappend slew_pins $inst $name
        }
      } elseif {$kind eq "clock" && $fields == 5} {
        lassign $line - name slew inst master
        if {![dict exists $clock_pins $inst $name] || $slew > [dict get $clock_pins $inst $name]} {
          dict set clock_pins $inst $name $slew
        }
      } else {
        fail "unparsed line '$line' in $file"
      }
    }
    close $source
  }
}

# placement of a pin, and the avoided box
proc pin_location {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { return "" }
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
}
# an output port's net and the location of the cell that drives it
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return "" }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
    set box [[$iterm getInst] getBBox]
    return [list [[$bterm getNet] getName] [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  return ""
}
proc avoided {location} {
  if {$::avoid eq "" || $location eq ""} { return 0 }
  lassign $::avoid x1 y1 x2 y2
  lassign $location x y
  return [expr {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)}]
}

# delay cells
# Hold buffers of the LVT library, which the platform's list of cells not to use bars for their weak drive. An
# HB4xp67 gives about three BUFx2 of delay in the same area. The figures (ps) are the delay counted for hold at
# FF and at SS, with the early derate, and the cost counted against setup at SS, with the late derate, each for
# a single pin load.
set delay_cells {
  HB1xp67_ASAP7_75t_L 11 19 25
  HB2xp67_ASAP7_75t_L 16 28 36
  HB3xp67_ASAP7_75t_L 22 39 49
  HB4xp67_ASAP7_75t_L 29 50 62
}
proc chain_figures {chain} {
  set fast 0
  set slow 0
  set cost 0
  foreach cell $chain {
    foreach {name cell_fast cell_slow cell_cost} $::delay_cells {
      if {$name ne $cell} continue
      incr fast $cell_fast
      incr slow $cell_slow
      incr cost $cell_cost
    }
  }
  return [list $fast $slow $cost]
}

# the shortest chain that covers both needs, shortened while setup at SS would keep less than its margin
proc delay_chain {need_fast need_slow allowed} {
  set longest [expr {max(1, int(ceil($need_fast / 29.0)), int(ceil($need_slow / 50.0)))}]
  for {set count $longest} {$count > 0} {incr count -1} {
    set chain [lrepeat [expr {$count - 1}] HB4xp67_ASAP7_75t_L]
    set candidates {}
    foreach {last - - -} $::delay_cells {
      lappend candidates [concat $chain $last]
    }
    if {$count < $longest} { set candidates [lreverse $candidates] }
    foreach candidate $candidates {
      lassign [chain_figures $candidate] fast slow cost
      if {$allowed ne "" && $cost > $allowed} continue
      if {$count < $longest || ($fast >= $need_fast && $slow >= $need_slow)} { return $candidate }
    }
  }
  return {}
}

# stronger and faster cells (flow/eco_cells.tcl)
source $::env(QFM_ROOT)/flow/eco_cells.tcl

# hold picks
# An endpoint below 0 at either corner is lifted to the flow's hold margin at both.
set worst_hold [dict create]
dict for {key hold} $hold_slack {
  set name [lindex $key 0]
  if {![dict exists $worst_hold $name] || $hold < [dict get $worst_hold $name]} { dict set worst_hold $name $hold }
}
set hold_order {}
dict for {name hold} $worst_hold {
  if {$hold < 0} { lappend hold_order [list $name $hold] }
}
set hold_order [lsort -real -index 1 $hold_order]
set chains {}
set left {}
set hold_cells 0
set picked 0
foreach entry $hold_order {
  lassign $entry name hold
  if {"hold" ni $kinds} { lappend left [list $name "hold $hold ps" "hold not in ECO_KINDS"]; continue }
  # an output port takes its delay cells between its driver and the port, beside the driver
  if {[string first / $name] < 0} {
    set port [port_net $name]
    if {$port eq ""} { fail "hold endpoint $name is neither a pin nor an output port with a driver" }
    set location [lrange $port 1 2]
  } else {
    set location [pin_location $name]
  }
  if {$location eq ""} { fail "hold endpoint $name not found" }
  if {[avoided $location]} { lappend left [list $name "hold $hold ps" "inside ECO_AVOID"]; continue }
  if {$worst > 0 && $picked >= $worst} { lappend left [list $name "hold $hold ps" "beyond the $worst worst"]; continue }
  set need {}
  foreach corner {fast slow} {
    set corner_hold [expr {[dict exists $hold_slack [list $name $corner]] ? [dict get $hold_slack [list $name $corner]] : $margin}]
    lappend need [expr {max(0.0, $margin - $corner_hold)}]
  }
  set setup [expr {[dict exists $hold_setup $name] ? [dict get $hold_setup $name] : ""}]
  set allowed [expr {$setup eq "" ? "" : $setup - $setup_margin}]
  set chain [delay_chain {*}$need $allowed]
  incr picked
  if {$chain eq {}} { lappend left [list $name "hold $hold ps" "setup at SS [format %.1f $setup] ps leaves no room"]; continue }
  lappend chains [list $name $hold $need $setup $chain $location]
  incr hold_cells [llength $chain]
}

# slew and setup picks
# A driver whose net is over the slew limit takes a stronger cell of its family, sized so that its slew, taken as
# falling with the drive, ends at the slew target below the limit. The round of the final drop with the flow of
# 4ab24b5 took one step up, and 4 of its slew pins stayed over (worst 346.1 ps).
# Where the pins over the limit lie far from their driver, the wire sets their slew, not the drive: in the base
# revision's round of 3e92474 a BUFx5 taken to BUFx8 left its 8 pins, 70 um west of it, at 348.7 ps (351.7 ps
# before). Those pins get a repeater of their own, halfway between the driver and their centre.
# Each path short of setup takes the SLVT twin, else a stronger cell, for the slowest of its three slowest cells
# that has one. A cell on both lists is resized once.
set slew_target 0.8
set far_distance 30.0
set repeater_cell BUFx4f_ASAP7_75t_L
proc inst_location {name} {
  set cell [get_cells -quiet $name]
  if {$cell eq ""} { fail "cell $name not found" }
  set box [[sta::sta_to_db_inst $cell] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set resizes [dict create]
set repeaters {}
foreach {kind table} [list slew $slew_misses setup $setup_misses] {
  set order {}
  dict for {key entry} $table { lappend order [concat [list $key] $entry] }
  set order [lsort -real -index 1 $order]
  set picked 0
  foreach entry $order {
    if {$kind eq "slew"} {
      lassign $entry inst over pin master slew limit mode corner
      set reason "slew $slew ps at $pin ($mode, $corner), limit $limit ps"
      set cells [expr {$inst in {"" none} ? {} : [list $inst $master]}]
    } else {
      lassign $entry pin slack cells mode corner
      set reason "setup $slack ps at $pin ($mode, $corner)"
    }
    if {$kind ni $kinds} { lappend left [list $pin $reason "$kind not in ECO_KINDS"]; continue }
    if {![llength $cells]} { lappend left [list $pin $reason "no faster cell among its three slowest raised the total negative slack on the extraction"]; continue }
    if {[avoided [pin_location $pin]]} { lappend left [list $pin $reason "inside ECO_AVOID"]; continue }
    if {$worst > 0 && $picked >= $worst} { lappend left [list $pin $reason "beyond the $worst worst"]; continue }
    incr picked
    if {$kind eq "slew"} {
      if {[dict exists $resizes $inst]} continue
      # the pins over the limit, their centre and its distance from the driver
      set pins [dict get $slew_pins $inst]
      set xs [lmap name $pins { lindex [pin_location $name] 0 }]
      set ys [lmap name $pins { lindex [pin_location $name] 1 }]
      set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      lassign [inst_location $inst] driver_x driver_y
      set distance [expr {abs([lindex $centre 0] - $driver_x) + abs([lindex $centre 1] - $driver_y)}]
      if {$distance > $far_distance} {
        set location [list [expr {($driver_x + [lindex $centre 0]) / 2.0}] [expr {($driver_y + [lindex $centre 1]) / 2.0}]]
        lappend repeaters [list $inst $pins $location [format "%s, %d pins over at %.0f um from %s" $reason [llength $pins] $distance $inst]]
        continue
      }
      set stronger [stronger_cell $master [expr {$slew / ($slew_target * $limit)}]]
      if {$stronger eq ""} { lappend left [list $pin $reason "$master has no stronger cell"]; continue }
      dict set resizes $inst [list $master $stronger $reason]
      continue
    }
    set done 0
    set tried {}
    foreach {cell_inst cell_master} $cells {
      if {[dict exists $resizes $cell_inst]} { set done 1; break }
      set faster [faster_cell $cell_master]
      if {$faster ne ""} {
        dict set resizes $cell_inst [list $cell_master $faster $reason]
        set done 1
        break
      }
      lappend tried $cell_master
    }
    if {!$done} { lappend left [list $pin $reason "[join $tried {, }] have no stronger or faster cell"] }
  }
}

# clock slew picks
# A tree buffer whose register clock pins over the clock slew target lie more than far_distance from it is moved
# to the centre of its register loads, with the tree builder's dummy loads (clkload*) on its net. In the final
# drop of 9617b81, clkbuf_4_12_0_u_unpack.skid_clk stood at (146.8, 3.5) um, beside its dummy load, and its six
# registers 72 um west of it saw 114.2 ps of clock slew at TT. A centre on a macro leaves the buffer where it is,
# since legalization would put it in the nearest free rows, which can be as far.
set macros {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set box [$inst getBBox]
  lappend macros [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
}
proc on_macro {location} {
  lassign $location x y
  foreach box $::macros {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}
set clock_moves {}
dict for {inst pins} $clock_pins {
  set worst_slew [tcl::mathfunc::max {*}[dict values $pins]]
  set reason [format "clock slew %.1f ps at SS on %d register clock pins, %s first" $worst_slew [dict size $pins] [lindex [dict keys $pins] 0]]
  if {"clock" ni $kinds} { lappend left [list $inst $reason "clock not in ECO_KINDS"]; continue }
  set driver [sta::sta_to_db_inst [get_cells $inst]]
  if {![string match clkbuf_* [$driver getName]]} { lappend left [list $inst $reason "the driver is not a tree buffer"]; continue }
  set names [dict keys $pins]
  set xs [lmap name $names { lindex [pin_location $name] 0 }]
  set ys [lmap name $names { lindex [pin_location $name] 1 }]
  lassign [inst_location $inst] driver_x driver_y
  set distance [expr {abs([tcl::mathop::+ {*}$xs] / [llength $xs] - $driver_x) + abs([tcl::mathop::+ {*}$ys] / [llength $ys] - $driver_y)}]
  if {$distance <= $far_distance} { lappend left [list $inst $reason [format "pins %.0f um from the driver" $distance]]; continue }
  set xs {}
  set ys {}
  set dummies {}
  foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set load [$iterm getInst]
    if {[string match clkload* [$load getName]]} { lappend dummies $load; continue }
    set box [$load getBBox]
    lappend xs [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    lappend ys [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  if {[on_macro $location]} { lappend left [list $inst $reason "the centre of its loads lies on a macro"]; continue }
  lappend clock_moves [list $driver $dummies $location [format "%s, %.0f um from the driver" $reason $distance]]
}

foreach entry $chains {
  lassign $entry name hold need setup chain
  puts "eco: plan [llength $chain] delay cells ([join $chain {, }]) ahead of $name, hold $hold ps"
}
dict for {inst entry} $resizes {
  puts "eco: plan $inst from [lindex $entry 0] to [lindex $entry 1], [lindex $entry 2]"
}
foreach entry $repeaters {
  puts "eco: plan a $repeater_cell at [lindex $entry 2] for [lindex $entry 3]"
}
foreach entry $clock_moves {
  lassign $entry driver dummies location reason
  puts [format "eco: plan %s and %d dummy loads moved to (%.1f, %.1f) um, %s" [$driver getName] [llength $dummies] {*}$location $reason]
}

# size of the round
set cells [expr {$hold_cells + [dict size $resizes] + [llength $repeaters] + [llength $clock_moves]}]
puts "eco: [llength $chains] hold endpoints take $hold_cells delay cells, [dict size $resizes] cells are resized,\
  [llength $repeaters] nets take a repeater, [llength $clock_moves] tree buffers are moved, [llength $left] misses are left"
if {$cells > $max_cells} {
  fail "the round needs $cells cells, over ECO_MAX_CELLS ($max_cells): [llength $hold_order] hold endpoints,\
    [dict size $slew_misses] drivers over the slew limit and [dict size $setup_misses] setup endpoints miss. A round\
    this size belongs in the flow's own repair; ECO_WORST takes only the worst of each."
}

proc write_record {lines} {
  set out [open $::record_file w]
  foreach line $lines { puts $out $line }
  close $out
}
set record [list "ECO round on $from.odb, written as $to.odb" ""]
lappend record [format "settings: hold margin %s ps, setup margin %s ps, at most %s cells, worst %s, kinds %s, avoided box %s" \
  $margin $setup_margin $max_cells [expr {$worst > 0 ? $worst : "all"}] $kinds [expr {$avoid eq "" ? "none" : $avoid}]]

# nothing to fix
if {$cells == 0} {
  file copy -force $::env(RESULTS_DIR)/$from.odb $::env(RESULTS_DIR)/$to.odb
  file copy -force $::env(RESULTS_DIR)/$from.sdc $::env(RESULTS_DIR)/$to.sdc
  file copy -force $route_report $::env(REPORTS_DIR)/${to}_drc.rpt
  lappend record "" "changes: 0 cells added, 0 resized; $to.odb is a copy of $from.odb" "" "left:"
  foreach entry $left { lappend record "  $entry" }
  lappend record "" "router: not run" "markers before: $markers_before" "markers after: $markers_before" \
    "markers on nets routed again: 0"
  write_record $record
  puts "eco: nothing to fix, database copied"
  exit 0
}

# pins of every net and master of every cell before the edits
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}

# edits
# insert_buffer under global-route parasitics routes each new net at once; on placement estimates nothing is
# routed until the incremental route ends.
remove_fillers
estimate_parasitics -placement
global_route -start_incremental

set added {}
set buffer_index 0
foreach entry $chains {
  lassign $entry name hold need setup chain location
  foreach cell $chain {
    set buffer_name eco_hold_$buffer_index
    if {[string first / $name] < 0} {
      # on a port's net the new cell drives the port, which keeps its net
      set net [get_nets [lindex [port_net $name] 0]]
      insert_buffer -buffer_cell $cell -net $net -location $location -buffer_name $buffer_name -net_name ${buffer_name}_net
    } else {
      insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -location $location \
        -buffer_name $buffer_name -net_name ${buffer_name}_net
      set net [get_nets -of_objects [get_pins $name]]
    }
    # insert_buffer appends a number to the names it is given, so the new cell is found as the driver
    set driver [get_pins -of_objects $net -filter "direction == output"]
    lappend added [list [get_full_name [get_cells -of_objects $driver]] [get_full_name $net] $cell $name \
      [format "hold %.1f ps, needs %.0f ps at FF and %.0f ps at SS, chain of %d gives %d and %d, setup at SS %s ps" \
      $hold {*}$need [llength $chain] {*}[lrange [chain_figures $chain] 0 1] [expr {$setup eq "" ? "unconstrained" : $setup}]]]
    incr buffer_index
  }
}
dict for {inst entry} $resizes {
  lassign $entry master stronger reason
  replace_cell [get_cells $inst] [lindex [get_lib_cells */$stronger] 0]
}
set repeater_index 0
foreach entry $repeaters {
  lassign $entry inst pins location reason
  set buffer_name eco_slew_$repeater_index
  insert_buffer -buffer_cell $repeater_cell -load_pins [get_pins $pins] -location $location \
    -buffer_name $buffer_name -net_name ${buffer_name}_net
  set net [get_nets -of_objects [get_pins [lindex $pins 0]]]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  lappend added [list [get_full_name [get_cells -of_objects $driver]] [get_full_name $net] $repeater_cell \
    "[llength $pins] pins, [lindex $pins 0] first" $reason]
  incr repeater_index
}

set moved [dict create]
foreach entry $clock_moves {
  lassign $entry driver dummies location reason
  foreach inst [concat [list $driver] $dummies] {
    set master [$inst getMaster]
    $inst setLocation [ord::microns_to_dbu [expr {[lindex $location 0] - [ord::dbu_to_microns [$master getWidth]] / 2.0}]] \
      [ord::microns_to_dbu [expr {[lindex $location 1] - [ord::dbu_to_microns [$master getHeight]] / 2.0}]]
    $inst setPlacementStatus PLACED
    dict set moved [$inst getName] 1
  }
}

# the new, resized and moved cells alone are legalized
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]] || [dict exists $resizes [$inst getName]] || [dict exists $moved [$inst getName]]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of the nets whose pins changed or moved
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  lappend rerouted $name
}
# the nets of the pins that an earlier attempt's DRT-1231 named
set freed {}
foreach pin_name $free_pins {
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "pin $pin_name of an earlier DRT-1231 not found" }
  set net [$iterm getNet]
  lappend freed "[$net getName] ($pin_name)"
  if {[$net getName] in $rerouted} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  lappend rerouted [$net getName]
}
puts "eco: attempt $attempt, [llength $rerouted] nets to route again, [llength $freed] of them for DRT-1231"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# detailed route
set_propagated_clock [all_clocks]
set eco_report $::env(REPORTS_DIR)/${to}_drc.rpt
file delete $eco_report
set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
if {[catch {
  detailed_route -output_drc $eco_report -output_maze $::env(RESULTS_DIR)/maze_eco.log \
    -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
} message]} {
  if {![string match *DRT-1231* $message] || $attempt == 4} { fail "detailed route, attempt $attempt: $message" }
  # the message names its pin only in the log
  if {![file readable $log_file]} { fail "DRT-1231, and the log $log_file that names its pin is missing" }
  set source [open $log_file]
  set named [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $source]]
  close $source
  set new_pins {}
  foreach {- pin_name} $named {
    # the database's names may keep the log's backslashes or not
    if {[$block findITerm $pin_name] eq "NULL"} { set pin_name [string map {\\ {}} $pin_name] }
    if {[$block findITerm $pin_name] eq "NULL"} { fail "pin $pin_name of DRT-1231 not found" }
    if {$pin_name ni $free_pins && $pin_name ni $new_pins} { lappend new_pins $pin_name }
  }
  if {![llength $new_pins]} { fail "DRT-1231 in attempt $attempt on no pin that is not already free" }
  set out [open $free_pins_file w]
  foreach pin_name [concat $free_pins $new_pins] { puts $out $pin_name }
  close $out
  close [open $retry_flag w]
  fail "attempt $attempt stopped with DRT-1231 on [join $new_pins {, }]; the round starts again in a new session"
}
if {![design_is_routed]} { fail "unrouted nets after the ECO's detailed route" }

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/$to.odb
orfs_write_sdc $::env(RESULTS_DIR)/$to.sdc

# markers, in all and on the nets that this round routed
if {![file readable $eco_report]} { fail "the router wrote no marker report" }
set markers_after 0
set eco_markers 0
set rerouted_set [dict create]
foreach name $rerouted { dict set rerouted_set $name 1 }
set source [open $eco_report]
foreach line [split [read $source] \n] {
  if {[string match "violation type*" $line]} { incr markers_after }
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
  foreach {- net_name} [regexp -all -inline {net:(\S+)} $sources] {
    if {[dict exists $rerouted_set $net_name]} {
      incr eco_markers
      break
    }
  }
}
close $source

# record
lappend record "" [format "changes: %d cells added on %d endpoints, %d repeaters, %d resized, %d tree buffers moved" $hold_cells \
  [llength $chains] [llength $repeaters] [dict size $resizes] [llength $clock_moves]] ""
lappend record [format "%-16s %-22s %-20s %-52s %s" cell master location "net and load pin" reason]
foreach entry $added {
  lassign $entry buffer_name net_name cell pin reason
  set inst [sta::sta_to_db_inst [get_cells $buffer_name]]
  set location [lmap value [$inst getLocation] { format %.2f [ord::dbu_to_microns $value] }]
  lappend record [format "%-16s %-22s %-20s %-52s %s" $buffer_name $cell $location "$net_name to $pin" $reason]
}
dict for {inst entry} $resizes {
  lassign $entry master stronger reason
  lappend record [format "%-16s %-22s %-20s %-52s %s" $inst "$master to $stronger" "" "" $reason]
}
foreach entry $clock_moves {
  lassign $entry driver dummies location reason
  set placed [lmap value [$driver getLocation] { format %.2f [ord::dbu_to_microns $value] }]
  lappend record [format "%-16s %-22s %-20s %-52s %s" [$driver getName] "moved, [llength $dummies] dummy loads" $placed "" $reason]
}
lappend record "" "left:"
foreach entry $left {
  lassign $entry pin figure reason
  lappend record "  $pin: $figure, $reason"
}
lappend record "" "router:" "nets routed again: [llength $rerouted]"
lappend record "attempt: $attempt"
foreach entry $freed { lappend record "net freed after DRT-1231: $entry" }
lappend record "markers before: $markers_before" "markers after: $markers_after" "markers on nets routed again: $eco_markers"
write_record $record
puts "eco: $cells cells, [llength $rerouted] nets routed again, markers $markers_before before and $markers_after after,\
  $eco_markers of them on nets routed again"
