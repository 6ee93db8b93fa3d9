# usage: openroad -exit tests/cases/pin_on_wrong_edge.tcl, with QFM_ODB (placed) and QFM_BAD_ODB (the copy to write)
read_db $::env(QFM_ODB)
set block [ord::get_db_block]

# move warp_data[0] from the east edge to the west edge
set bterm [$block findBTerm "warp_data\[0\]"]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set height [$box getDY]
set width [$box getDX]
set y [$box yMin]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer 0 $y $width [expr {$y + $height}]
$bpin setPlacementStatus "FIRM"

write_db $::env(QFM_BAD_ODB)
