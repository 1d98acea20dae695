source flow/common.tcl
source flow/route_settings.tcl
set ::clock_tree_built 1

# the worst setup path of each class that grows with the lane count, at SS in func mode
set corners {SS}
load_corner_stage $results/final.odb $corners constraints/func.sdc
read_parasitics $results/final.spef

# sequential instances whose names match a regular expression, as timing objects
proc cells_of {expression} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $expression [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend found [sta::find_instance [$inst getName]]
    }
  }
  return $found
}
proc worst {name from to} {
  if {[llength $from] == 0 || [llength $to] == 0} { error "risk paths: $name has no registers at one end" }
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} { error "risk paths: no timed path for $name" }
  set path [lindex $paths 0]
  return [format "%.1f ps to %s" [expr {[get_property $path slack] * 1.0}] [get_full_name [get_property $path endpoint]]]
}
set block [ord::get_db_block]
set lanes 0
foreach inst [$block getInsts] {
  if {[regexp {^u_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} { set lanes [expr {max($lanes, $lane + 1)}] }
}
set out [open $reports/risk_paths.rpt w]
set rate [cells_of {^u_rate_prep\.}]
set ready [get_ports lvl_ready]
set hold_copies [cells_of {^u_lvl_out\.}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set lane_cells [cells_of "^u_lane\\\\?\\\[$lane\\\\?\\\]"]
  puts $out [format "%-28s lane %d  %s" "rate unit broadcast" $lane [worst "broadcast to lane $lane" $rate $lane_cells]]
  puts $out [format "%-28s lane %d  %s" "level output to lane" $lane [worst "level output to lane $lane" $hold_copies $lane_cells]]
}
puts $out [format "%-28s         %s" "lvl_ready port" [worst lvl_ready $ready [all_registers]]]
set stage1 [cells_of {^u_pass_through\.stage1}]
set stage2 [cells_of {^u_pass_through\.stage2}]
puts $out [format "%-28s         %s" "pass-through stage 1 to 2" [worst pass-through $stage1 $stage2]]
close $out
puts [read [open $reports/risk_paths.rpt]]
