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

  # The model states the nominal conditions of the last library of its scene. The memory models
  # are characterized at 0.70 V and 25 C alone, so they go first and the view takes the corner's.
  read_db $results/final.odb
  if {$corner ne "SS"} {
    foreach file [corner_libraries $corner] {
      if {![string match *fake* $file]} { read_liberty $file }
    }
  }
  set libraries [corner_libraries $corner]
  define_scene [string tolower $corner] \
    -liberty [concat [lsearch -all -inline $libraries *fake*] [lsearch -all -inline -not $libraries *fake*]]
  read_constraints $view_sdc
  source $platform/setRC.tcl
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

# The abstract blocks every layer in use over the whole die. M9 holds only the supply pins, so its
# obstruction is dropped, and M8 is blocked where the block has M8 metal instead of everywhere.
set m8 [[ord::get_db_tech] findLayer M8]
set straps {}
set pads {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach via_box [$box getViaBoxes] {
          if {[$via_box getTechLayer] eq $m8} {
            lappend pads [odb::newSetFromRect [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]]
          }
        }
      } elseif {[$box getTechLayer] eq $m8} {
        set shape [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box getWireShapeType] eq "STRIPE"} { lappend straps $shape } else { lappend pads $shape }
      }
    }
  }
}
if {[llength $straps] == 0 || [llength $pads] == 0} { error "final: no M8 straps or pads for the abstract" }

# Only the supply nets are read, so a master with M8 shapes of its own would be left unblocked.
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
    }
    foreach box $boxes {
      if {[$box getTechLayer] eq $m8} { error "final: [$master getName] has M8 shapes that the abstract leaves out" }
    }
  }
}

# The stacks under the M9 straps leave a pad on every rail row, one M9 pitch apart. The pads of a row
# are joined into one bar, which takes from the top only pieces of track shorter than that pitch and
# needs a seventh of the rectangles.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($strap_m9_pitch * $dbu / 2)}]
set strap_set [odb::orSets $straps]
set rows [odb::subtractSet [odb::orSets $pads] $strap_set]
set rows [odb::subtractSet [odb::shrinkSet [odb::bloatSet $rows $reach 0] $reach 0] $strap_set]
set die [$block getDieArea]
set m8_rects {}
foreach rect [concat [odb::getRectangles $strap_set] [odb::getRectangles $rows]] {
  set points {}
  foreach {x y} [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {
    lappend points [expr {double($x - [$die xMin]) / $dbu}] [expr {double($y - [$die yMin]) / $dbu}]
  }
  lappend m8_rects "     RECT  [join $points] ;"
}

# M9 out, M8 rectangles in
set lef [open $view_dir/$design.lef]
set lines [split [read $lef] \n]
close $lef
set kept {}
set obstruction 0
set layer ""
set replaced 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} { set obstruction 1 }
  if {$obstruction && [regexp {^\s*END\s*$} $line]} { set obstruction 0; set layer "" }
  if {$obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] && $layer eq "M8"} {
    lappend kept $line {*}$m8_rects
    incr replaced
  }
  if {$layer ni {M8 M9}} { lappend kept $line }
}
if {$replaced != 1} { error "final: $replaced M8 obstructions in the abstract, expected one" }
set lef [open $view_dir/$design.lef w]
puts -nonewline $lef [join $kept \n]
close $lef

# one set of extraction rules serves both corners
extract_parasitics -ext_model_file $extraction_rules
write_spef $results/final.spef
