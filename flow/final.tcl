source flow/common.tcl
source flow/route_settings.tcl
set ::clock_tree_built 1

# A session times one corner, or writes one corner's view, when CORNER is
# given. Several corners in one session would give the fast view the slow
# clock-to-output and hide hold at the top.
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
  set corners [list $corner]
  file mkdir $view_dir

  if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
    load_corner_stage $results/final.odb $corners constraints/$mode.sdc
    read_parasitics $results/final.spef
    report_stage final_${mode}_$corner
    report_checks -path_delay min_max -group_path_count 3 -format full_clock_expanded \
      > $reports/final_${mode}_${corner}_paths.rpt
    exit
  }

  # views are timed without the input driver, which the top supplies
  set original [open $sdc]
  set view_sdc $view_dir/func_view.sdc
  set target [open $view_sdc w]
  foreach line [split [read $original] \n] {
    if {![regexp {^\s*set_driving_cell\s} $line]} { puts $target $line }
  }
  close $original
  close $target
  load_corner_stage $results/final.odb $corners $view_sdc
  read_parasitics $results/final.spef
  write_timing_model -scene [string tolower $corner] -library_name ${design}_$corner \
    -cell_name $design $view_dir/${design}_$corner.lib
  exit
}

read_db $results/8_eco.odb
set block [ord::get_db_block]

# fill every row; taps stay where they are
filler_placement $filler_cells
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# rows with a gap left, against the cells and macros over them
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set height [$box dy]
  dict set rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set covers [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $height} {
    if {[dict exists $rows $y]} { dict lappend covers $y [list [$box xMin] [$box xMax]] }
  }
}
set gaps 0
dict for {y span} $rows {
  lassign $span x0 x1
  set reach $x0
  set spans [expr {[dict exists $covers $y] ? [dict get $covers $y] : {}}]
  foreach cover [lsort -integer -index 0 $spans] {
    lassign $cover c0 c1
    if {$c0 > $reach && $reach < $x1} { incr gaps }
    set reach [expr {max($reach, $c1)}]
  }
  if {$reach < $x1} { incr gaps }
}
if {$gaps} { error "final: $gaps gaps left in the rows after fill" }

write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [concat $filler_cells TAPCELL_ASAP7_75t_L] $results/final.v
file mkdir $view_dir
write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef

# one set of extraction rules serves both corners
extract_parasitics -ext_model_file $extraction_rules
write_spef $results/final.spef
