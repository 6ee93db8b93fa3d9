source $::env(SCRIPTS_DIR)/load.tcl

# one mode and one corner a session
# With both corners loaded, the fast model takes the slow clock-to-output, which hides hold misses above.
set corner $::env(CORNERS)
set mode $::env(QFM_VIEW_MODE)
if {[llength $corner] != 1} {
  puts "views: one corner a session, not '$corner'"
  exit 1
}
if {$mode ni {func shift}} {
  puts "views: no mode '$mode'"
  exit 1
}

# constraints without input drivers
# write_timing_model counts the driving cell into every arc, which would make hold at the next level look
# about 25 ps better than it is. The views are written from a copy of the mode's constraints without it.
set views $::env(QFM_VIEWS)
set source [open $::env(QFM_ROOT)/flow/constraints/qfm_$mode.sdc]
set copy [open $views/qfm_views_$mode.sdc w]
foreach line [split [read $source] \n] {
  if {[string match "set_driving_cell *" $line]} continue
  puts $copy $line
}
close $source
close $copy
file copy -force $views/qfm_views_$mode.sdc $::env(RESULTS_DIR)/qfm_views_$mode.sdc

load_design 6_final.odb qfm_views_$mode.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# source latency on clk only
# axi_clk is generated inside the block, so its source latency is the path from the clk port through the tree,
# the divider and the mux. A source latency given to it would replace that path and time it early.
set_clock_latency -source 0 [get_clocks clk]

# constraints again on the built tree
# The port delays then count from the registers' mean clock arrival by a reference pin, as in sign-off, and
# the written file no longer needs the sign-off helper that the source constraints call.
set ::clock_tree_built 1
read_sdc $views/qfm_views_$mode.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [get_clocks clk]
if {$corner eq "slow"} {
  write_sdc -no_timestamp $views/qfm_$mode.sdc
}

# timing models and abstract
if {$mode eq "func"} {
  write_timing_model -scene $corner $views/qfm_$corner.lib
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/qfm.lef
  }
}
file delete $views/qfm_views_$mode.sdc
