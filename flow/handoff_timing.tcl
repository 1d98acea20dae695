source flow/common.tcl
source flow/route_settings.tcl
source flow/handoff_ports.tcl
set ::clock_tree_built 1

set mode $::env(MODE)
set handoff $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
set spef $handoff/$design.spef
file mkdir $handoff/timing $work

# Parasitics come before the constraints, so that the port budgets count from the
# extracted clock arrival as sign-off counts them. The set_load of the constraints
# needs the parasitics read again before outputs are timed.
read_db $::env(HANDOFF_DB)
define_corner_scenes $corners
read_parasitics $spef
read_constraints constraints/$mode.sdc
write_sdc $handoff/${design}_$mode.sdc
read_parasitics $spef
write_port_table $work/${mode}_ports_source.txt

# path groups by clock, with the ports apart
group_path -name inputs -from [all_inputs -no_clocks]
group_path -name outputs -to [all_outputs]
set summary [open $handoff/timing/${mode}_summary.rpt w]
foreach corner $corners {
  set scene [string tolower $corner]
  foreach {side check} {max setup min hold} {
    set report $handoff/timing/${mode}_${corner}_$check.rpt
    report_checks -path_delay $side -scenes $scene -group_path_count 3 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $report
    puts $summary "$mode $corner $check"
    with_output_to_variable slacks { report_checks -path_delay $side -scenes $scene -format slack_only -digits 1 }
    puts $summary $slacks
  }
}
close $summary
puts [read [open $handoff/timing/${mode}_summary.rpt]]
