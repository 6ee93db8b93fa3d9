# core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode shift
# test_mode high: the clock mux gives the control domain clk itself, so every flop shifts on one clock
set_case_analysis 1 [get_ports test_mode]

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
set outside [at_mean_arrival clk]

# every port, scan and functional, on the 10 ns shift clock
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk rst_n axi_rst_n test_mode}} { lappend inputs $port }
}
set outputs [all_outputs]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3000 $outputs
set_output_delay {*}$outside -min 0 $outputs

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
