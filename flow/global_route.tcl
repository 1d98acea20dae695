source flow/common.tcl
source flow/route_settings.tcl
set ::clock_tree_built 1
load_corner_stage $results/5_cts.odb $corners
set_routing_layers -signal $route_signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# The router stops with an error where tracks run short, which fails the
# stage. Its report lists the gcell edges over the adjusted capacity, which
# it accepts while free tracks remain, and these are counted for the log.
proc route_or_fail {name args} {
  global reports
  set file $reports/${name}_congestion.rpt
  file delete $file
  if {[catch {global_route -congestion_report_file $file -verbose {*}$args} message]} {
    puts "global route: $message"
    error "global route: overflow left, see $file"
  }
  set edges 0
  set tracks 0
  if {[file exists $file]} {
    set text [read [open $file]]
    foreach {all excess} [regexp -all -inline {congestion:(\d+)} $text] {
      incr edges
      incr tracks $excess
    }
  }
  set out [open $reports/${name}_overflow.rpt w]
  puts $out "$name: no gcell edge short of tracks; $edges edges over the adjusted capacity by $tracks tracks"
  close $out
  puts [read [open $reports/${name}_overflow.rpt]]
}
route_or_fail 6_groute_first

estimate_parasitics -global_routing
report_stage 6_groute_first

# repair on the routes, which are then brought up to date
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_options

# delay cells on long wires can break the slew limit at the slow corner
repair_design -slew_margin $slew_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
detailed_placement
check_placement -verbose
route_or_fail 6_groute -end_incremental

estimate_parasitics -global_routing
report_stage 6_groute
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -scenes ss \
  > $reports/6_groute_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -scenes ff \
  >> $reports/6_groute_paths.rpt
write_db $results/6_groute.odb
