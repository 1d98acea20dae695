set platform $::env(FLOW_HOME)/platforms/asap7
set libdir $platform/lib/NLDM
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build"}]
set results $build/flow
set reports $build/flow/reports
set design clary_fdu
set netlist $build/synth/clary_fdu.v
set sdc constraints/func.sdc
set vt_list {LVT SLVT}
set threads 4

# floorplan
set utilisation 0.52
set aspect 2.0
set core_margin 2.16
set macro_channel 4.0
set pin_pitch_north 0.192
set pin_pitch_south 0.384
set pt_pin_layer M6
set pt_fence_density 0.40
set tap_distance 25
set tap_halo 2

# power grid
set rail_width 0.018
set strap_m8_width 0.1
set strap_m8_pitch 21.6
set strap_m8_first_row 10
set strap_m9_width 1.6
set strap_m9_pitch 10.0
set strap_m9_offset 1.42
set stack_cut_pitch 0.114
set stack_columns 4
set stack_rows 4
set memory_m5_width 0.216
set memory_m5_pitch 1.0
set memory_m5_offset 0.5
set memory_m8_width 0.96
set memory_m8_pitch 3.0
set memory_m8_offset 1.0

# placement
# flops and clock gates stay LVT, and cells without a scan twin stay out
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL* SDF*_ASAP7_75t_SL ICGx2* ICGx3* ICGx4* ICGx5*
  ICGx6* ICGx8* ICG*_ASAP7_75t_SL}
set signal_layers M1-M7
set clock_layers M4-M7
set place_density 0.62
set scan_chains 16
set scan_en_fanout 24

# region guides per unit for global placement, off unless FLOW_UNIT_GUIDES turns them on
set unit_guides [expr {[info exists ::env(FLOW_UNIT_GUIDES)] ? $::env(FLOW_UNIT_GUIDES) : 0}]
