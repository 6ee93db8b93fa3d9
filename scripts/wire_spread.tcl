# wire length and unit spread of a placed or routed database
# usage: WIRE_DB=file.odb openroad -no_init -exit scripts/wire_spread.tcl
# Prints the half-perimeter length of the signal nets in bands, the long nets by the units of the named
# registers they reach, and the centre and spread of each unit's named registers.
if {![info exists ::env(WIRE_DB)] || ![file exists $::env(WIRE_DB)]} {
  error "wire_spread: no database in WIRE_DB"
}
read_db $::env(WIRE_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# unit of an instance: first level of its name, and the second for the window, pack and unpack
proc unit_of {name} {
  set parts [split $name .]
  if {[llength $parts] < 2 || ![string match u_* [lindex $parts 0]]} { return "" }
  set unit [lindex $parts 0]
  if {$unit in {u_window u_pack u_unpack} && [llength $parts] > 2} {
    append unit . [regsub {(\\?\[.*|_q.*|_reg.*)$} [lindex $parts 1] {}]
  }
  return $unit
}

set bands {10 30 60 100}
array set band_count {}
array set band_length {}
array set long_length {}
array set long_count {}
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} { continue }
  set xs {}
  set ys {}
  set units {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    set unit [unit_of [[$iterm getInst] getName]]
    if {$unit ne ""} { lappend units $unit }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend units port
  }
  if {[llength $xs] < 2} { continue }
  incr nets
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set length [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
  set band ">100"
  foreach limit $bands {
    if {$length < $limit} { set band "<$limit"; break }
  }
  set band_count($band) [expr {[info exists band_count($band)] ? $band_count($band) + 1 : 1}]
  set band_length($band) [expr {[info exists band_length($band)] ? $band_length($band) + $length : $length}]
  if {$length >= 30} {
    set key [join [lsort -unique $units] ,]
    if {$key eq ""} { set key "(no named register)" }
    set long_count($key) [expr {[info exists long_count($key)] ? $long_count($key) + 1 : 1}]
    set long_length($key) [expr {[info exists long_length($key)] ? $long_length($key) + $length : $length}]
  }
}
if {$nets == 0} { error "wire_spread: no signal nets in $::env(WIRE_DB)" }

puts "signal nets: $nets"
set total 0.0
foreach band {<10 <30 <60 <100 >100} {
  if {![info exists band_count($band)]} { continue }
  puts [format "  %-5s um  %7d nets  %10.0f um" $band $band_count($band) $band_length($band)]
  set total [expr {$total + $band_length($band)}]
}
puts [format "  total half-perimeter length %.0f um" $total]

puts "nets of 30 um and more, by the units they reach (first 12)"
set rows {}
foreach key [array names long_length] { lappend rows [list $long_length($key) $long_count($key) $key] }
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 11] {
  puts [format "  %9.0f um  %5d nets  %s" {*}$row]
}

puts "named registers by unit: count, centre and spread (standard deviation) in um"
array set sum {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} { continue }
  set unit [unit_of [$inst getName]]
  if {$unit eq ""} { continue }
  set box [$inst getBBox]
  set x [expr {double([$box xMin]) / $dbu}]
  set y [expr {double([$box yMin]) / $dbu}]
  if {![info exists sum($unit)]} { set sum($unit) {0 0.0 0.0 0.0 0.0} }
  lassign $sum($unit) n sx sy sxx syy
  set sum($unit) [list [expr {$n + 1}] [expr {$sx + $x}] [expr {$sy + $y}] [expr {$sxx + $x * $x}] [expr {$syy + $y * $y}]]
}
foreach unit [lsort [array names sum]] {
  lassign $sum($unit) n sx sy sxx syy
  if {$n < 20} { continue }
  set cx [expr {$sx / $n}]
  set cy [expr {$sy / $n}]
  puts [format "  %-32s %5d  x %6.1f y %6.1f  spread %5.1f %5.1f" $unit $n $cx $cy \
    [expr {sqrt(max(0.0, $sxx / $n - $cx * $cx))}] [expr {sqrt(max(0.0, $syy / $n - $cy * $cy))}]]
}
