source flow/common.tcl
load_stage $results/3_pdn.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set_dont_use $dont_use

if {$unit_guides} { source flow/unit_guides.tcl }
global_placement -density $place_density -skip_io

# stitch by the first placement, then place again around the chains and the scan_en tree
source flow/scan_stitch.tcl
global_placement -density $place_density -skip_io -incremental
if {$unit_guides} { remove_unit_guides }

check_constraints
write_db $results/4_1_global.odb
