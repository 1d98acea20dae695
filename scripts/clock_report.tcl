# Each arrival is midway between the early and the late one, on the rising
# edge, with derates. Clock gates and macros are no registers here.
source flow/common.tcl
source flow/route_settings.tcl

foreach name {CLOCK_DB CLOCK_CORNER CLOCK_REPORT} {
  if {![info exists ::env($name)]} { error "clock report: $name is not set" }
}
set odb $::env(CLOCK_DB)
set corner $::env(CLOCK_CORNER)
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
foreach file [list $odb $spef] {
  if {$file ne "" && ![file exists $file]} { error "clock report: $file not found" }
}

set ::clock_tree_built 1
load_corner_stage $odb [list $corner]
set corners [list $corner]
if {$spef ne ""} {
  read_parasitics $spef
} else {
  estimate_parasitics -placement
}

proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "clock report: no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

set macros {}
set macro_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set cell [get_cells [$inst getName]]
    lappend macros $cell
    lappend macro_names [get_full_name $cell]
  }
}

set out [open $::env(CLOCK_REPORT) w]
puts $out "corner $corner, [file tail $odb], [expr {$spef eq "" ? "estimated wires" : "extracted wires"}]"
puts $out ""
puts $out [format "%-10s %-24s %6s %9s %9s %9s %9s" clock sinks count min_ps mean_ps max_ps spread_ps]
set macro_rows {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set times {}
  foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]] || [get_full_name $cell] in $macro_names} continue
    lappend times [arrival $pin]
  }
  if {![llength $times]} { error "clock report: $name reaches no register" }
  set times [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $out [format "%-10s %-24s %6d %9.1f %9.1f %9.1f %9.1f" $name registers [llength $times] \
    [lindex $times 0] $mean [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]

  foreach macro $macros {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      if {![get_property $pin is_register_clock] && ![get_property $pin is_clock]} continue
      set clocks [lmap clocked [get_property $pin clocks] { get_name $clocked }]
      if {![llength $clocks]} { error "clock report: no clock reaches [get_full_name $pin]" }
      if {$name ni $clocks} continue
      set time [arrival $pin]
      lappend macro_rows [format "%-10s %-56s %9.1f %9.1f" $name [get_full_name $pin] $time [expr {$time - $mean}]]
    }
  }
}
puts $out ""
puts $out [format "%-10s %-56s %9s %9s" clock "macro clock pin" at_ps from_mean]
foreach row $macro_rows { puts $out $row }
close $out
puts [read [open $::env(CLOCK_REPORT)]]
