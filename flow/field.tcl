set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

set ram_master [[ord::get_db] findMaster fakeram_256x64]
set ram_width [ord::dbu_to_microns [$ram_master getWidth]]
set ram_height [ord::dbu_to_microns [$ram_master getHeight]]
set fifo_master [[ord::get_db] findMaster fakeregfile_128x64]
set fifo_width [ord::dbu_to_microns [$fifo_master getWidth]]
set fifo_height [ord::dbu_to_microns [$fifo_master getHeight]]

# the east strip carries the warp and completion registers and the escape of 652 pins
set east_strip 24.0
set pin_channel 9.72
set pairs_per_row 3
set pair_width [expr {2 * $ram_width + $pin_channel}]
set field_right [expr {$core_right - $east_strip}]
set field_left [expr {$field_right - $pairs_per_row * $pair_width}]
# gap between the two SRAM rows
# Abutted, the first read-data pin of each second-row SRAM touched the first row's M4 obstruction, and the
# router left one spacing marker at each of five such pins (run record "Clean-checkout run of commit 33c16b0").
set row_gap 1.08
set row_pitch [expr {$ram_height + $row_gap}]
set field_top [expr {$core_bottom + $ram_height + $row_pitch}]
set fifo_column_right [expr {$core_left + $fifo_width}]
