# scan_en and test_mode stay free in the flow, so that shift and capture paths get hold repair too
set qfm_test_pins_free 1
source $::env(QFM_ROOT)/flow/constraints/qfm_func.sdc

# repair targets
# The cells allow 320 ps of data slew at sign-off. The flow repairs to 250 ps, so that the routed parasitics,
# which run longer than the estimates, still leave the pins within the limit.
set_max_transition 250 [current_design]

# clock gates before the tree
# The built tree clocks each gate ahead of the registers that hang on the tree: by the gate's own delay and the
# tree below it, 88 to 281 ps at global route in the final drop of f522282. Placement, timed on ideal clocks,
# then saw 150 ps to spare on frag_ready's path into u_unpack.u_skid_gate, laid it out over 200 um, and the path
# missed by 82.6 ps once the tree was built. Until the tree is built, each gate's clock pin arrives 200 ps early
# and its gated output at the ideal time, so that the enable checks alone see the lead.
set gate_cells [get_cells -quiet -filter "ref_name =~ ICGx*" *]
if {[llength $gate_cells] == 0} { error "qfm_flow.sdc: no clock gate cells found" }
set gate_clock_pins [get_pins -of_objects $gate_cells -filter "lib_pin_name == CLK"]
set gate_output_pins [get_pins -of_objects $gate_cells -filter "lib_pin_name == GCLK"]
if {[llength $gate_clock_pins] != [llength $gate_cells] || [llength $gate_output_pins] != [llength $gate_cells]} {
  error "qfm_flow.sdc: clock gates without one clock and one output pin"
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  unset_clock_latency $gate_clock_pins
  unset_clock_latency $gate_output_pins
} else {
  set_clock_latency -200 $gate_clock_pins
  set_clock_latency 0 $gate_output_pins
}
