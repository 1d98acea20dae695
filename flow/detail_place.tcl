source flow/common.tcl
load_stage $results/4_1_global.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set_dont_use $dont_use

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose
optimize_mirroring

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout} \
  > $reports/4_place_paths.rpt
report_checks -path_delay max -group_path_count 400 -format end > $reports/4_place_ends.rpt
report_wns > $reports/4_place_wns.rpt
report_tns >> $reports/4_place_wns.rpt
report_design_area >> $reports/4_place_wns.rpt

# SLVT share of the placed cells, taps left out
set slvt 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
  incr cells
  if {[string match *_SL $master]} { incr slvt }
}
set report [open $reports/4_place_wns.rpt a]
puts $report [format "slvt %d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
close $report
puts [read [open $reports/4_place_wns.rpt]]

write_db $results/4_place.odb
write_def $results/4_place.def

# netlists for the equivalence check, which compares without the scan outputs
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $results/4_place.v
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $results/4_place_eq.v
