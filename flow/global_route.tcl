source $::env(QFM_ROOT)/flow/timing_summary.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
timing_summary $::env(QFM_REPORTS)/grt_timing_before_repair.txt

# repair on global routes
# As after the tree, setup repair covers the worst fifth of the violating endpoints and hold repair all of
# them, at both corners. The repairs run between incremental routes, as in the stock stage: run inside an
# incremental route, repair_timing stopped with GRT-0228.
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper -setup -repair_tns 20
# Hold repair stops after 2,500 iterations. In the first pass it ran 3,700 iterations in 85 minutes, most of
# them stacking buffers on the FIFO SRAM data inputs, and spent its last 300 on a few scan inputs without
# gain. Misses left at the cap stand in the timing summary below and go to the ECO stage on the routed database.
repair_timing_helper -hold -max_iterations 2500
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
check_placement -verbose

estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
timing_summary $::env(QFM_REPORTS)/grt_timing.txt
