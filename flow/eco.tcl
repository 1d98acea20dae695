source flow/common.tcl
source flow/route_settings.tcl
set ::clock_tree_built 1
load_corner_stage $results/7_route.odb $corners
set_routing_layers -signal $route_signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set block [ord::get_db_block]

extract_and_read $results/8_eco_before.spef
report_stage 8_eco_before

# Hold ends are judged by class against the margins of the settings, which allow for
# sign-off's extraction reading less hold than the router's.
set memory_masters [lsort -unique [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]]
proc hold_margin_at {pin} {
  global eco_hold_margins memory_masters
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return [dict get $eco_hold_margins port]
  }
  if {[string match */SI $name]} {
    return [dict get $eco_hold_margins scan]
  }
  set inst [get_cells -quiet -of_objects $pin]
  if {$inst ne "" && [get_property $inst ref_name] in $memory_masters} {
    return [dict get $eco_hold_margins memory]
  }
  return [dict get $eco_hold_margins data]
}
proc short_hold_ends {scene} {
  global eco_hold_margins
  set short {}
  set widest [tcl::mathfunc::max {*}[dict values $eco_hold_margins]]
  foreach end [find_timing_paths -path_delay min -scenes $scene -slack_max $widest \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    if {[get_property $end slack] < [hold_margin_at $pin]} { lappend short $end }
  }
  return $short
}

proc failing_ends {} {
  global corners
  set count 0
  foreach corner $corners {
    set scene [string tolower $corner]
    incr count [llength [find_timing_paths -path_delay max -scenes $scene -slack_max 0 \
      -group_path_count 1000000 -endpoint_path_count 1]]
    incr count [llength [short_hold_ends $scene]]
    with_output_to_variable limits {
      report_check_types -scenes $scene -max_slew -max_capacitance -max_fanout -violators
    }
    incr count [regexp -all {\(VIOLATED\)} $limits]
  }
  return $count
}

# nothing to mend: the routed layout passes on as it is
set failing [failing_ends]
puts "eco: $failing failing ends and limits"
if {$failing == 0} {
  file copy -force $results/7_route.odb $results/8_eco.odb
  file copy -force $results/8_eco_before.spef $results/8_eco.spef
  report_stage 8_eco

  # a copy keeps the routed layout's date, which would make the stage run again
  file mtime $results/8_eco.odb [clock seconds]
  exit
}

# cells and connections as routed
proc layout_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state $inst [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    dict set pins $net [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
  }
  return $pins
}
set cells_before [layout_state]
set pins_before [net_pins]

global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin [dict get $eco_hold_margins scan] {*}$hold_options

# delay cells on long wires can break the slew limit at the slow corner
repair_design -slew_margin $slew_margin
repair_timing -hold -hold_margin [dict get $eco_hold_margins scan] {*}$hold_options
repair_design -slew_margin $slew_margin

# Hold repair can leave a few ends in every round, and memory and data pins have a wider margin
# than it repairs to. Each such end gets a delay cell at its pin where setup has room for it.
set mended {}
foreach corner $corners {
  foreach end [short_hold_ends [string tolower $corner]] {
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    if {[dict exists $mended $name] || [get_pins -quiet $pin] eq ""} continue
    if {[get_property $pin slack_max] < $eco_hold_setup_room} continue
    insert_buffer -buffer_cell $eco_hold_cell -load_pins [list [string map {[ \\[ ] \\]} $name]] \
      -buffer_name eco_hold_[dict size $mended] -net_name eco_hold_net_[dict size $mended]
    dict set mended $name 1
  }
}
puts "eco: [dict size $mended] delay cells at hold ends"

# only new and resized cells move in legalisation
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before $inst] && [$inst getPlacementStatus] eq "PLACED" &&
      [lindex [dict get $cells_before $inst] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net whose pins changed or moved are removed, and the
# incremental route gives those nets new guides.
set touched {}
set cells_after [layout_state]
dict for {inst place} $cells_after {
  if {[dict exists $cells_before $inst] && [dict get $cells_before $inst] eq $place} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set touched [$iterm getNet] 1 }
  }
}
dict for {net pins} [net_pins] {
  if {![dict exists $pins_before $net] || [dict get $pins_before $net] ne $pins} {
    dict set touched $net 1
  }
}
set rewired 0
foreach net [dict keys $touched] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "eco: [dict size $touched] nets touched, $rewired wires removed"
global_route -end_incremental -congestion_report_file $reports/8_eco_congestion.rpt

set_thread_count $route_threads

# A pin without an access point (DRT-1231) can stop the router on nets that
# were not touched. Their wires are removed too and the route runs again.
proc eco_route {} {
  global reports route_iterations
  detailed_route -output_drc $reports/8_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
}
if {[catch eco_route message]} {
  puts "eco: $message"
  if {![string match *1231* $message]} { error $message }
  foreach word [regexp -all -inline {\S+/\S+} $message] {
    set iterm [$block findITerm [string trim $word {.,:()}]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
      odb::dbWire_destroy [[$iterm getNet] getWire]
    }
  }
  eco_route
}

set markers [route_markers $reports/8_eco_drc.rpt]
if {$markers > 0} {
  write_db $results/8_eco_markers.odb
  error "eco: $markers router violations left, see $reports/8_eco_drc.rpt"
}
write_db $results/8_eco.odb

extract_and_read $results/8_eco.spef
report_stage 8_eco
