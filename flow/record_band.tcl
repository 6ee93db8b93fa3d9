# record buffer band
# The unpack's two record buffers take the scatter SRAMs' read data straight from the macros. Placed south-west
# of the field, beside the fragment pins, they drew every read bit across the field's first SRAM column on M6,
# the only horizontal layer over the macros, and the final drop's global route overflowed along x = 80 to
# 100 um (run record "Final drop's global route at the field's west column"). Here their registers stand in a
# band north of the field, east of that column, each over the SRAM that feeds it, so that the read data rise
# in the channels and only the fragment pair runs south-west. They stay FIRM through placement.
if {!$::env(QFM_RECORD_BAND)} { return }
source $::env(QFM_ROOT)/flow/field.tcl
set block [ord::get_db_block]

# registers of the buffers, keyed by the x of the SRAM on their data input
set members {}
foreach inst [$block getInsts] {
  if {![string match {u_unpack.g_buffer*} [$inst getName]]} { continue }
  if {![[$inst getMaster] isSequential]} { continue }
  set key [expr {($field_left + $field_right) / 2}]
  set data [$inst findITerm D]
  if {$data ne "NULL" && [$data getNet] ne "NULL"} {
    foreach iterm [[$data getNet] getITerms] {
      if {[[$iterm getInst] isBlock]} { set key [ord::dbu_to_microns [[[$iterm getInst] getBBox] xMin]] }
    }
  }
  lappend members [list $key $inst]
}
if {![llength $members]} { error "record band: no register of u_unpack.g_buffer found" }
set members [lsort -real -index 0 $members]

# the band: 11 um above the field, clear of the channel mouths, 16 um deep
set band_left [expr {$field_left + 30.0}]
set band_right [expr {$field_right - 6.0}]
set band_bottom [expr {$field_top + 11.0}]
set band_top [expr {$band_bottom + 16.0}]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [ord::dbu_to_microns [$box yMin]]
  if {$y < $band_bottom || [ord::dbu_to_microns [$box yMax]] > $band_top} { continue }
  if {[ord::dbu_to_microns [$box xMin]] > $band_left || [ord::dbu_to_microns [$box xMax]] < $band_right} { continue }
  lappend rows [list $y $row]
}
if {![llength $rows]} { error "record band: no row spans the band" }
set rows [lsort -real -index 0 $rows]
set row_count [llength $rows]
set columns [expr {int(ceil(double([llength $members]) / $row_count))}]
set pitch [expr {($band_right - $band_left) / $columns}]

set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_L"} { lappend taps $inst }
}

# columns in order of the feeding SRAM's x, each filled up and down in turn, clear of the taps
set index 0
foreach item $members {
  set inst [lindex $item 1]
  set column [expr {$index / $row_count}]
  set place [expr {$index % $row_count}]
  if {$column % 2} { set place [expr {$row_count - 1 - $place}] }
  set row [lindex $rows $place 1]
  set site [[$row getSite] getWidth]
  set origin [[$row getBBox] xMin]
  set y [[$row getBBox] yMin]
  set x [ord::microns_to_dbu [expr {$band_left + $column * $pitch}]]
  set x [expr {$origin + (($x - $origin) / $site) * $site}]
  set width [[$inst getMaster] getWidth]
  foreach tap $taps {
    lassign [$tap getLocation] tap_x tap_y
    set tap_width [[$tap getMaster] getWidth]
    if {$tap_y == $y && $tap_x < $x + $width && $tap_x + $tap_width > $x} { set x [expr {$tap_x + $tap_width}] }
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr index
}
puts "record band: [llength $members] registers in $row_count rows and $columns columns, [format %.2f $pitch] um apart"

# output registers among the fragment pins
# With the buffers in the band the placer drew the unpack's output registers after them, about 200 um from the
# fragment pins: in the final drop of f522282 frag_ready's path into the skid buffer's clock gate ran from the pin
# to those registers' logic north-east of the field and back, and missed setup by 82.6 ps at global route. In the
# base revision they stand by the pins, and the same path keeps 165.1 ps, routed. frag_ready steers only these
# registers and the skid and output gates (qfm_unpack), so the registers stand FIRM in the lowest rows at the
# middle of the fragment pins, and the gates and their enable logic follow them. Beside frag_ready's pin, at the
# west end, they drew the output data registers away from the record data, and placement missed by 244.5 ps on
# the record path into them (5468850).
set outputs {}
foreach inst [$block getInsts] {
  if {![regexp {^u_unpack\.(skid_valid_q|skid_second_q|frag_valid_q|frag_gate_q)} [$inst getName]]} { continue }
  if {[[$inst getMaster] isSequential]} { lappend outputs $inst }
}
if {[llength $outputs] != 5} { error "record band: [llength $outputs] output registers of u_unpack found, not 5" }
set pin_xs {}
foreach bterm [$block getBTerms] {
  if {![string match frag_* [$bterm getName]]} { continue }
  foreach bpin [$bterm getBPins] { lappend pin_xs [[$bpin getBBox] xMin] }
}
if {![llength $pin_xs]} { error "record band: no fragment pin found" }
set x [expr {([tcl::mathfunc::min {*}$pin_xs] + [tcl::mathfunc::max {*}$pin_xs]) / 2}]
set low_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= $x && [$box xMax] > $x + [ord::microns_to_dbu 20.0]} { lappend low_rows [list [$box yMin] $row] }
}
set low_rows [lrange [lsort -integer -index 0 $low_rows] 0 1]
if {[llength $low_rows] != 2} { error "record band: no two rows reach past the fragment pins' middle" }
set cursors [dict create]
set index 0
foreach inst $outputs {
  set row [lindex $low_rows [expr {$index % 2}] 1]
  set site [[$row getSite] getWidth]
  set origin [[$row getBBox] xMin]
  set y [[$row getBBox] yMin]
  set width [[$inst getMaster] getWidth]
  set place_x [expr {[dict exists $cursors $y] ? [dict get $cursors $y] : $origin + (($x - $origin) / $site) * $site}]
  foreach tap $taps {
    lassign [$tap getLocation] tap_x tap_y
    set tap_width [[$tap getMaster] getWidth]
    if {$tap_y == $y && $tap_x < $place_x + $width && $tap_x + $tap_width > $place_x} { set place_x [expr {$tap_x + $tap_width}] }
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $place_x $y
  $inst setPlacementStatus FIRM
  dict set cursors $y [expr {$place_x + $width + 2 * $site}]
  incr index
}
puts "record band: [llength $outputs] output registers of u_unpack at x [format %.2f [ord::dbu_to_microns $x]] um, the middle of the fragment pins"
