tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# rows without a tap
set block [ord::get_db_block]
set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_L"} {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}
set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} { set found 1; break }
    }
  }
  if {!$found} {
    puts "row [$row getName] at ([ord::dbu_to_microns [$box xMin]], [ord::dbu_to_microns [$box yMin]]) has no tap"
    incr bare
  }
}
puts "rows without a tap: $bare"

# the final drop's record buffers, placed after the taps
source $::env(QFM_ROOT)/flow/record_band.tcl
