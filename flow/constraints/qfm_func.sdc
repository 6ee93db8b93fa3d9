# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# control clock
# axi_clk is clk divided by two in u_clock_gen, defined on the output of its test clock mux, which selects the
# divider while test_mode is low.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_pins u_clock_gen.u_axi_clk_mux.u_select/Y]
set_clock_uncertainty -setup 30 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# mode func
if {![info exists qfm_test_pins_free]} {
  # functional mode: the control domain runs on the divider and no flop shifts
  set_case_analysis 0 [get_ports test_mode]
  # functional mode: scan enable low
  set_case_analysis 0 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM models have a typical view only, so their delays get twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set control_outside [at_mean_arrival axi_clk]

# rasterizers
set_input_delay {*}$core_outside -max 400 [get_ports {rast0_valid rast0_quad* rast1_valid rast1_quad*}]
set_input_delay {*}$core_outside -min 0 [get_ports {rast0_valid rast0_quad* rast1_valid rast1_quad*}]
set_output_delay {*}$core_outside -max 400 [get_ports {rast0_ready rast1_ready}]
set_output_delay {*}$core_outside -min 0 [get_ports {rast0_ready rast1_ready}]

# warp dispatch
set_output_delay {*}$core_outside -max 550 [get_ports {warp_valid warp_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {warp_valid warp_data*}]
set_input_delay {*}$core_outside -max 550 [get_ports warp_ready]
set_input_delay {*}$core_outside -min 0 [get_ports warp_ready]

# completion
set_input_delay {*}$core_outside -max 500 [get_ports {cmpl_valid cmpl_token*}]
set_input_delay {*}$core_outside -min 0 [get_ports {cmpl_valid cmpl_token*}]
set_output_delay {*}$core_outside -max 500 [get_ports cmpl_ready]
set_output_delay {*}$core_outside -min 0 [get_ports cmpl_ready]

# output merger
set_output_delay {*}$core_outside -max 450 [get_ports {frag_valid* frag_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {frag_valid* frag_data*}]
set_input_delay {*}$core_outside -max 450 [get_ports frag_ready]
set_input_delay {*}$core_outside -min 0 [get_ports frag_ready]

# control slave
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay {*}$control_outside -max 900 $axi_inputs
set_input_delay {*}$control_outside -min 0 $axi_inputs
set_output_delay {*}$control_outside -max 900 $axi_outputs
set_output_delay {*}$control_outside -min 0 $axi_outputs
# ctl_started_q gates the AXI handshake outputs beside ctl_rst_q and changes at clk edges between axi_clk rising
# edges. It rises only while ctl_rst_q holds those outputs low, and falls only when both resets apply, when the bus
# master is reset as well, so no transfer depends on when its change reaches a port. It is the only clk register
# that reaches these ports. The exception names the clock, because the flow replaces the register by its scan
# flop after reading the constraints, which would leave an exception on the cell with no startpoint.
set_false_path -from [get_clocks clk] -to $axi_outputs

# clock phase
set_output_delay {*}$core_outside -max 500 [get_ports ctl_phase]
set_output_delay {*}$core_outside -min 0 [get_ports ctl_phase]

# test ports
set_input_delay {*}$core_outside -max 500 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 500 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
# the flow times the free test pins against the 1 ns clock only so that they get hold repair; their setup is
# judged in mode shift at 10 ns, so here they get the whole cycle and scan_en's fanout tree is not upsized
if {[info exists qfm_test_pins_free]} {
  set_input_delay -clock clk -max 0 [get_ports {test_mode scan_en}]
  set_input_delay -clock clk -min 0 [get_ports {test_mode scan_en}]
}

# resets
# rst_n and axi_rst_n reach only the asynchronous clear and set pins of the reset synchronizers. Their fall passes
# at once to the synchronizer outputs, which only the reset registers in u_clock_gen sample (core_rst_q,
# all_rst_q, ctl_rst_core_q, ctl_rst_q), and every port gate and control flip-flop takes the reset
# from those registers on timed paths. The fall has no relation to either clock, so the port paths are bounded to
# one clk period instead of timed against an edge.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
# the release leaves the synchronizers only through their clocked second stages, so the ports have no hold
# relation to any clock edge
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
