source $::env(SCRIPTS_DIR)/load.tcl

# constraints without input drivers
# write_timing_model counts the driving cell into every arc, which would make hold at the next level look
# about 25 ps better than it is. The views are written from a copy of the func constraints without it.
set views $::env(QFM_VIEWS)
set source [open $::env(QFM_ROOT)/flow/constraints/qfm_func.sdc]
set copy [open $views/qfm_views.sdc w]
foreach line [split [read $source] \n] {
  if {[string match "set_driving_cell *" $line]} continue
  puts $copy $line
}
close $source
close $copy
file copy -force $views/qfm_views.sdc $::env(RESULTS_DIR)/qfm_views.sdc

load_design 6_final.odb qfm_views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# one corner a session
# With both corners loaded, the fast model takes the slow clock-to-output, which hides hold misses above.
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  puts "views: one corner a session, not '$corner'"
  exit 1
}
write_timing_model -scene $corner $views/qfm_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/qfm.lef
}
