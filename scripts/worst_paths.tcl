source flow/common.tcl
source flow/route_settings.tcl
set ::clock_tree_built 1

# one corner and one mode a session, as sign-off times them
set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
set side $::env(PATHS_SIDE)
set corners [list $corner]
load_corner_stage $results/final.odb $corners constraints/$mode.sdc
read_parasitics $results/final.spef
report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {input_pins} -digits 2 > $reports/worst_${mode}_${corner}_${side}.rpt
