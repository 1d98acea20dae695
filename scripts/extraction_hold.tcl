source flow/common.tcl
source flow/route_settings.tcl
set ::clock_tree_built 1

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "extraction: $name is not set" }
  return $::env($name)
}
set corner [setting EXTRACTION_CORNER]
set scene [string tolower $corner]
set db [setting EXTRACTION_DB]
set router_spef [setting EXTRACTION_ROUTER_SPEF]
set signoff_spef [setting EXTRACTION_SIGNOFF_SPEF]
set window [setting EXTRACTION_WINDOW]
set worst_count 20
set_thread_count [setting EXTRACTION_THREADS]
foreach file [list $db $router_spef $signoff_spef] {
  if {![file readable $file] || [file size $file] == 0} { error "extraction: cannot read $file" }
}

# A net that the second file lacks keeps the parasitics of the first, so
# both files must hold the same nets before they are compared.
proc spef_nets {file} {
  set channel [open $file]
  fconfigure $channel -translation binary
  set count 0
  set rest ""
  while {![eof $channel]} {
    set chunk $rest[read $channel 16777216]
    set cut [string last \n $chunk]
    set rest [string range $chunk [expr {$cut + 1}] end]
    incr count [regexp -all {\n\*D_NET } [string range $chunk 0 $cut]]
  }
  close $channel
  return $count
}
set router_nets [spef_nets $router_spef]
set signoff_nets [spef_nets $signoff_spef]
if {$router_nets == 0 || $router_nets != $signoff_nets} {
  error "extraction: $router_nets nets in $router_spef and $signoff_nets in $signoff_spef"
}

# a SPEF of another layout or naming is caught by its warnings
proc read_checked {scene file} {
  with_output_to_variable text { read_spef -corner $scene $file }
  puts -nonewline $text
  set warnings [regexp -all -line {^\[WARNING} $text]
  if {$warnings} { error "extraction: $warnings warnings reading $file" }
}

proc annotation {} {
  with_output_to_variable text { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $text -> none] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "extraction: no annotation counts in '$text'"
  }
  return [list $none $partial]
}

proc end_class {pin} {
  if {[$pin is_top_level_port]} { return "output port" }
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  set port [get_property $pin lib_pin_name]
  if {[$master getType] eq "BLOCK"} {
    if {[regexp {^(wdata_in|wd_in)\[} $port]} { return "memory data" }
    if {[regexp {^(raddr_in|waddr_in|addr_in|wmask_in)\[|^(ren_in|wen_in|ce_in|we_in)$} $port]} {
      return "memory address and enable"
    }
    return other
  }
  if {[string match ICG* [$master getName]]} { return "clock-gate enable" }
  if {$port eq "D" && [$master isSequential]} { return "flop D" }
  return other
}
set classes {"memory data" "memory address and enable" "flop D" "clock-gate enable" "output port" other}

# worst hold slack of every end, in ps
proc hold_slacks {scene} {
  set slacks [dict create]
  foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 10000000 \
      -endpoint_path_count 1] {
    set pin [$end pin]
    set name [get_full_name $pin]
    set slack [get_property $end slack]
    if {![dict exists $slacks $name] || $slack < [lindex [dict get $slacks $name] 0]} {
      dict set slacks $name [list $slack $pin]
    }
  }
  return $slacks
}

load_corner_stage $db [list $corner]

# router's extraction
read_checked $scene $router_spef
lassign [annotation] router_none router_partial
if {$router_partial > 0} { error "extraction: $router_partial drivers partly annotated by $router_spef" }
set router [hold_slacks $scene]
set ends {}
dict for {name entry} $router {
  lassign $entry slack pin
  if {$slack < $window} { lappend ends [list $name [end_class $pin] $slack] }
}
if {[llength $ends] == 0} { error "extraction: no hold end below $window ps at $corner in the router's extraction" }

# sign-off extraction, the same ends
read_checked $scene $signoff_spef
lassign [annotation] signoff_none signoff_partial
if {$signoff_partial > 0 || $signoff_none != $router_none} {
  error "extraction: $signoff_none unannotated and $signoff_partial partly annotated drivers after $signoff_spef,\
    against $router_none and 0 after the router's"
}
set signoff [hold_slacks $scene]
set rows {}
foreach end $ends {
  lassign $end name class router_slack
  if {![dict exists $signoff $name]} { error "extraction: $name has no hold slack in the sign-off extraction" }
  set signoff_slack [lindex [dict get $signoff $name] 0]
  lappend rows [list $name $class $router_slack $signoff_slack [expr {$router_slack - $signoff_slack}]]
}

# ends that only the sign-off extraction puts inside the window
set outside 0
dict for {name entry} $signoff {
  if {[lindex $entry 0] >= $window} continue
  if {![dict exists $router $name] || [lindex [dict get $router $name] 0] >= $window} { incr outside }
}

proc rank {sorted percent} {
  set index [expr {int(ceil($percent / 100.0 * [llength $sorted])) - 1}]
  return [lindex $sorted [expr {max(0, $index)}]]
}

set csv [open $reports/extraction_hold_$corner.csv w]
puts $csv "corner,class,endpoint,router_ps,signoff_ps,difference_ps"
foreach row [lsort -real -index 3 $rows] {
  lassign $row name class router_slack signoff_slack difference
  puts $csv [join [list $corner $class $name [format %.2f $router_slack] [format %.2f $signoff_slack] \
    [format %.2f $difference]] ,]
}
close $csv

set out [open $reports/extraction_hold_$corner.rpt w]
puts $out "corner $corner, hold ends below $window ps in the router's extraction: [llength $rows]"
puts $out "SPEF nets: $router_nets in each, unannotated drivers: $router_none in each"
puts $out "ends below $window ps in the sign-off extraction only: $outside"
puts $out ""
puts $out "router slack minus sign-off slack (ps), by endpoint class"
puts $out [format "%-26s %6s %7s %7s %7s %7s %7s %7s %9s %9s" class ends min p5 median p95 p99 max \
  router signoff]
foreach class $classes {
  set differences {}
  set router_worst ""
  set signoff_worst ""
  foreach row $rows {
    lassign $row name row_class router_slack signoff_slack difference
    if {$row_class ne $class} continue
    lappend differences $difference
    if {$router_worst eq "" || $router_slack < $router_worst} { set router_worst $router_slack }
    if {$signoff_worst eq "" || $signoff_slack < $signoff_worst} { set signoff_worst $signoff_slack }
  }
  if {[llength $differences] == 0} {
    puts $out [format "%-26s %6d   no ends" $class 0]
    continue
  }
  set sorted [lsort -real $differences]
  puts $out [format "%-26s %6d %7.2f %7.2f %7.2f %7.2f %7.2f %7.2f %9.2f %9.2f" $class [llength $sorted] \
    [lindex $sorted 0] [rank $sorted 5] [rank $sorted 50] [rank $sorted 95] [rank $sorted 99] \
    [lindex $sorted end] $router_worst $signoff_worst]
}
puts $out ""
puts $out "worst $worst_count ends in the sign-off extraction (ps)"
puts $out [format "%-26s %8s %8s %8s  %s" class router signoff diff endpoint]
foreach row [lrange [lsort -real -index 3 $rows] 0 [expr {$worst_count - 1}]] {
  lassign $row name class router_slack signoff_slack difference
  puts $out [format "%-26s %8.2f %8.2f %8.2f  %s" $class $router_slack $signoff_slack $difference $name]
}
close $out
puts [read [open $reports/extraction_hold_$corner.rpt]]
