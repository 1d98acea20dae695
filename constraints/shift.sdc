set_units -time ps -capacitance fF

# clocks
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# every scan flop shifts
set_case_analysis 1 [get_ports scan_en]

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have typical views only, so they carry twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# ports on the core clock
set core_inputs [get_ports {rst_n res_* ctx_* lvl_ready pt_in_* scan_en scan_in[0] scan_in[1] scan_in[2]
  scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
  scan_in[12] scan_in[13] scan_in[14]} -filter "direction == input"]
set_input_delay {*}$core -max 1000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports {res_ready ctx_ready lvl_* pt_out_* scan_out[0] scan_out[1] scan_out[2]
  scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]
  scan_out[11] scan_out[12] scan_out[13] scan_out[14]} -filter "direction == output"]
set_output_delay {*}$core -max 1000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# ports on the ring clock
set ring_inputs [get_ports {ring_rst_n ring_shift ring_update ring_in scan_in[15]}]
set_input_delay {*}$ring -max 1000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out scan_out[15]}]
set_output_delay {*}$ring -max 1000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# ring crossing
# the update registers hold still under the four-phase handshake while the
# synchronised request crosses, so one period of the faster clock bounds them.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# the acknowledge and the core's request cross through synchronisers, under the same bound.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# the clocks have no phase relation, so hold towards the core means nothing.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# the same holds towards the ring.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
