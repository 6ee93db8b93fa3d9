proc fail {message} {
  puts "cell_mix: FAIL $message"
  exit 1
}

# inputs
foreach name {QFM_CELL_MIX_DB QFM_SLVT_LIMIT QFM_HOLD_AREA_LIMIT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set database $::env(QFM_CELL_MIX_DB)
if {![file readable $database]} { fail "$database is missing" }
set slvt_limit $::env(QFM_SLVT_LIMIT)
set hold_limit $::env(QFM_HOLD_AREA_LIMIT)
foreach limit [list $slvt_limit $hold_limit] {
  if {![string is double -strict $limit]} { fail "limit '$limit' does not parse" }
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$database holds no block" }

# cell count and area, without macros and physical-only cells
# hold buffers: the resizer's (hold<number>), the SRAM inputs' delay chains (sram_delay_<number>) and the ECO
# round's delay cells (eco_hold_<number>)
set cells 0
set area 0.0
set slvt 0
set hold_cells 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
  if {[string match DECAP* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
  set cell_area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  if {[regexp {^(hold|sram_delay_|eco_hold_)[0-9]+$} [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $cell_area}]
  }
}
if {$cells == 0} { fail "no standard cell in $database" }

set slvt_share [expr {100.0 * $slvt / $cells}]
set hold_share [expr {100.0 * $hold_area / $area}]
set misses 0
puts [format "cells %d, cell area %.1f um2" $cells $area]
foreach {label figure limit detail} [list \
  "SLVT share of cells" $slvt_share $slvt_limit "$slvt cells" \
  "hold buffer share of cell area" $hold_share $hold_limit "$hold_cells buffers, [format %.1f $hold_area] um2"] {
  set verdict ok
  if {$figure > $limit} {
    set verdict MISS
    incr misses
  }
  puts [format "%-32s %6.2f %% (limit %s %%, %s)  %s" $label $figure $limit $detail $verdict]
}

if {$misses} { fail "$misses figures over their limits" }
puts "cell_mix: PASS"
