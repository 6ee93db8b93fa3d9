source $::env(QFM_ROOT)/flow/field.tcl
set block [ord::get_db_block]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
  }
  if {![llength $found]} { error "no instance of $master_name" }
  return [lsort -dictionary $found]
}

proc blockage {left bottom right top {kind hard}} {
  set block [ord::get_db_block]
  set box [list [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]]
  set blockage [odb::dbBlockage_create $block {*}$box]
  if {$kind eq "soft"} { $blockage setSoft }
}

# FIFO SRAMs: one column flush with the west edge, pins turned east towards the window
set fifos [instances_of fakeregfile_128x64]
set y $core_bottom
foreach name [lreverse $fifos] {
  place_macro -macro_name $name -location [list $core_left $y] -orientation MY
  set y [expr {$y + $fifo_height}]
}
set fifo_top $y

# scatter SRAMs: facing pairs flush with the south edge, two rows of three
# The left macro of a pair is mirrored so that both pin edges face the shared channel, which opens north.
set rams [instances_of fakeram_256x64]
if {[llength $rams] != 4 * $pairs_per_row} { error "expected [expr {4 * $pairs_per_row}] scatter SRAMs, found [llength $rams]" }
set channels {}
for {set pair 0} {$pair < 2 * $pairs_per_row} {incr pair} {
  set x [expr {$field_left + ($pair % $pairs_per_row) * $pair_width}]
  set y [expr {$core_bottom + ($pair / $pairs_per_row) * $row_pitch}]
  place_macro -macro_name [lindex $rams [expr {2 * $pair}]] -location [list $x $y] -orientation MY
  place_macro -macro_name [lindex $rams [expr {2 * $pair + 1}]] -location [list [expr {$x + $ram_width + $pin_channel}] $y] -orientation R0
  # a first-row channel runs on through the gap between the rows, where the macros' halo cuts every other row
  set channel_top [expr {$y + ($pair < $pairs_per_row ? $row_pitch : $ram_height)}]
  lappend channels [list [expr {$x + $ram_width}] $y [expr {$x + $ram_width + $pin_channel}] $channel_top]
}

foreach name [concat $fifos $rams] {
  [$block findInst $name] setPlacementStatus FIRM
}

# pin channels
# Soft blockages keep the global placer's logic out of the channels, which it overfilled so that legalization
# failed, and leave them to the hold buffers of the SRAM inputs, which legalization may still put there.
foreach channel $channels {
  blockage {*}$channel soft
}

# channel mouths
# Every SRAM pin of a pair leaves through the north end of its channel, and the crossbar logic that the placer
# packed there held most of the detailed router's last markers. A soft blockage 10 um deep and 4 um wider than
# the channel on each side keeps the global placer out.
foreach channel $channels {
  lassign $channel left bottom right top
  if {$top < $field_top - 1.0} continue
  blockage [expr {$left - 4.0}] $top [expr {$right + 4.0}] [expr {$top + 10.0}] soft
}

# a sliver above the FIFO column is too short for taps, so it takes no cells
if {$core_top - $fifo_top < 14.0} {
  blockage $core_left $fifo_top [expr {$fifo_column_right + 1.0}] $core_top
}
