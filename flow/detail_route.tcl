source flow/common.tcl
source flow/route_settings.tcl
set_thread_count $route_threads
set ::clock_tree_built 1
load_corner_stage $results/6_groute.odb $corners
set_routing_layers -signal $route_signal_layers -clock $clock_layers

detailed_route -output_drc $reports/7_route_drc.rpt -droute_end_iter $route_iterations -verbose 1

# The database is written ahead of extraction, which drops the router's
# patches. A layout with markers is kept under another name.
set markers [route_markers $reports/7_route_drc.rpt]
if {$markers > 0} {
  write_db $results/7_route_markers.odb
  error "detailed route: $markers violations left, see $reports/7_route_drc.rpt"
}
write_db $results/7_route.odb

# extracted timing of the routed layout
extract_and_read $results/7_route.spef
report_stage 7_route
