# trial only: gated branches rebuilt by location (run record "Routed base revision of 4ab24b5 and its clock tree")
if {[info exists ::env(QFM_GATE_TREE)]} { source $::env(QFM_ROOT)/scripts/clock_gate_tree.tcl }
source $::env(QFM_ROOT)/flow/clock_place.tcl
detailed_placement

# The constraints of the built tree come first: before it, each clock gate's pins carry an ideal latency
# (flow/constraints/qfm_flow.sdc), and flow/clock_balance.tcl, run under those, stopped on an empty arrival
# (tree stage of the final drop at e5725f6).
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(QFM_ROOT)/flow/constraints/qfm_flow.sdc
set_propagated_clock [all_clocks]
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

# repair at both corners
# Slew first, on the tree's loads, then setup on every violating endpoint with the margin of cts.mk, then hold.
repair_design_helper
repair_timing_helper -setup -repair_tns 100
repair_timing_helper -hold
detailed_placement
check_placement -verbose

# clock nets without non-default rules
# With a double width and spacing rule on the 244 nets above the leaves, routed on M6 and M7, global routing
# still overflowed after 30 extra iterations and began to drop the rules one net at a time (GRT-0273). The
# tree is routed with the default rules, the builder's own spacing rule on the root nets included.
set rule_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  $net setNonDefaultRule NULL
  incr rule_nets
}
puts "post_cts: non-default rule taken off $rule_nets clock nets"
estimate_parasitics -placement
source $::env(QFM_ROOT)/flow/timing_summary.tcl
timing_summary $::env(QFM_REPORTS)/cts_timing.txt
