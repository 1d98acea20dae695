source flow/common.tcl
source flow/route_settings.tcl
source flow/handoff_ports.tcl

set mode $::env(MODE)
set work $::env(HANDOFF_WORK)

# the hand-off netlist, constraints and parasitics alone, as a top's timing reads them
read_verilog $::env(HANDOFF_NETLIST)
link_design $design
define_corner_scenes $corners
puts "handoff: reading $::env(HANDOFF_SDC)"
read_sdc $::env(HANDOFF_SDC)
read_parasitics $::env(HANDOFF_SPEF)
write_port_table $work/${mode}_ports_readback.txt
puts "handoff: port table written"
