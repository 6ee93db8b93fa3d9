source $::env(QFM_ROOT)/flow/timing_summary.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
timing_summary $::env(QFM_REPORTS)/grt_timing_before_balance.txt

# clock gates again, on the global routes
# The tree stage balanced the gate branches against placement estimates with clock wires on M5. On the global
# routes the free register tree came out later than those estimates and the gate branches earlier: at SS the
# registers behind the window key gates arrived 340 to 390 ps against 408 ps on the free tree. Each round moves
# the gates again on the global routes' arrivals, and the incremental route routes what moved. The first round
# overshoots where it adds feed buffers, whose delay it underestimates; the second and third correct that.
# The moves edit the database directly. With only an estimate on global routes after them, repair_design stopped
# with EST-0104 (inconsistent parasitics state); with an estimate from placement first, it ran.
set ::clock_balance_parasitics -global_routing
foreach round {1 2 3} {
  global_route -start_incremental
  set ::clock_balance_prefix clock_feed_grt$round
  source $::env(QFM_ROOT)/flow/clock_balance.tcl
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}
timing_summary $::env(QFM_REPORTS)/grt_timing_before_repair.txt

# repair on global routes
# As after the tree, slew first, then setup on every violating endpoint with a margin, at both corners. The
# repairs run between incremental routes, as in the stock stage: inside one, repair_timing stopped with GRT-0228.
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper -setup -repair_tns 100
# hold at global route
# Hold repair once stalled here on the SRAM data pins, over 3,000 iterations with no gain after the 250th.
# The SRAM inputs get delay chains first, and repair_timing then takes the other endpoints, capped at a
# tenth of the instances in added buffers.
global_route -start_incremental
source $::env(QFM_ROOT)/flow/sram_hold.tcl
detailed_placement
global_route -end_incremental

# Hold between clk and axi_clk is left to the ECO rounds, whose sessions load one corner each. With both corners
# loaded, axi_clk takes the slow corner's latency up to its divider at the fast corner too: in the base run of
# f522282 this repair inserted 2,186 hold buffers and left one scan input from clk into axi_clk at -146.8 ps at FF,
# which a one-corner session timed at -18.5 ps; in the final drop's run it ran 5,551 s, inserted 296 buffers
# and stopped at the same kind of endpoint (scan_in[15] into u_ctrl.flush_timeout_q[5]).
# The tree stage's repair has given these paths their delay cells already.
estimate_parasitics -global_routing
set crossings {{clk axi_clk} {axi_clk clk}}
foreach pair $crossings {
  set_false_path -hold -from [get_clocks [lindex $pair 0]] -to [get_clocks [lindex $pair 1]]
}
repair_timing_helper -hold -max_buffer_percent 10
foreach pair $crossings {
  unset_path_exceptions -hold -from [get_clocks [lindex $pair 0]] -to [get_clocks [lindex $pair 1]]
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
check_placement -verbose

estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
timing_summary $::env(QFM_REPORTS)/grt_timing.txt
