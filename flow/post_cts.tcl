source $::env(QFM_ROOT)/flow/clock_balance.tcl

source $::env(QFM_ROOT)/flow/sram_clock.tcl

# constraints again on the built tree
# The port budgets count from the registers' mean clock arrival, which exists only once the tree is built.
set ::clock_tree_built 1
source $::env(QFM_ROOT)/flow/constraints/qfm_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_1_cts_tree.sdc

# timing repair at both corners
# Setup repair stops after the worst fifth of the violating endpoints, since the remaining misses are
# fixed in the RTL. Hold repair then covers every endpoint at both corners.
repair_timing_helper -setup -repair_tns 20
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
source $::env(QFM_ROOT)/flow/timing_summary.tcl
timing_summary $::env(QFM_REPORTS)/cts_timing.txt
