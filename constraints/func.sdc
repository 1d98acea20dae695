set_units -time ps -capacitance fF

# clocks
create_clock -name clk -period 952 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan shift is off in mission mode
set_case_analysis 0 [get_ports scan_en]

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

# residual link
set res_inputs [get_ports {res_valid res_data* res_mvbits* res_slot* res_first res_last}]
set_input_delay {*}$core -max 380 $res_inputs
set_input_delay {*}$core -min 0 $res_inputs
set_output_delay {*}$core -max 380 [get_ports res_ready]
set_output_delay {*}$core -min 0 [get_ports res_ready]

# snapshot link
set ctx_inputs [get_ports {ctx_valid ctx_data* ctx_slot* ctx_first ctx_last}]
set_input_delay {*}$core -max 475 $ctx_inputs
set_input_delay {*}$core -min 0 $ctx_inputs
set_output_delay {*}$core -max 380 [get_ports ctx_ready]
set_output_delay {*}$core -min 0 [get_ports ctx_ready]

# level output
set_input_delay {*}$core -max 430 [get_ports lvl_ready]
set_input_delay {*}$core -min 0 [get_ports lvl_ready]
set lvl_outputs [get_ports {lvl_valid lvl_data* lvl_cand* lvl_last}]
set_output_delay {*}$core -max 380 $lvl_outputs
set_output_delay {*}$core -min 0 $lvl_outputs

# pass-through bus
set pt_inputs [get_ports {pt_in_valid pt_in_data*}]
set_input_delay {*}$core -max 520 $pt_inputs
set_input_delay {*}$core -min 0 $pt_inputs
set pt_outputs [get_ports {pt_out_valid pt_out_data*}]
set_output_delay {*}$core -max 430 $pt_outputs
set_output_delay {*}$core -min 0 $pt_outputs

# reset and scan
set core_misc [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$core -max 380 $core_misc
set_input_delay {*}$core -min 0 $core_misc
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core -max 380 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# register ring
set ring_inputs [get_ports {ring_rst_n ring_shift ring_update ring_in scan_in[15]}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out scan_out[15]}]
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# ring crossing
# the update registers hold still under the four-phase handshake while the
# synchronised request crosses, so one period of the faster clock bounds them.
set_max_delay 952 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# the acknowledge and the core's request cross through synchronisers, under the same bound.
set_max_delay 952 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# the clocks have no phase relation, so hold towards the core means nothing.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# the same holds towards the ring.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
