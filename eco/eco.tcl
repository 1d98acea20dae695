source flow/common.tcl
source flow/route_settings.tcl
set ::clock_tree_built 1

# routed release database
load_corner_stage $::env(ECO_START) $corners
set_routing_layers -signal $route_signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set db [ord::get_db]
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# release cells and connections, to count what the change touches
proc layout_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
  }
  return $pins
}
set cells_before [layout_state]
set pins_before [net_pins]

# registers by their RTL name, without the suffix that synthesis gives a flip-flop
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\[ [ \\] ]} [$inst getName]]
  if {[regexp {^(.*)\$_[A-Z]+_[A-Z0-9]+_$} $name -> base]} { dict set registers $base $inst }
}
proc register {name} {
  global registers
  if {![dict exists $registers $name]} { error "eco: no register $name in the release database" }
  return [dict get $registers $name]
}

# Scan flops have only QN, and synthesis keeps every register's polarity, so QN is the
# complement of the register's value.
proc value_n {name} {
  set net [[[register $name] findITerm QN] getNet]
  if {$net eq "NULL"} { error "eco: $name has no QN net" }
  return $net
}
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is not connected" }
  return $net
}

# new cells and nets
set added {}
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "eco: net $name exists" }
  return $net
}
proc new_cell {master name connections} {
  global added
  set found [[ord::get_db] findMaster $master]
  if {$found eq "NULL"} { error "eco: no master $master" }
  set inst [odb::dbInst_create [ord::get_db_block] $found $name]
  if {$inst eq "NULL"} { error "eco: instance $name exists" }
  dict for {pin net} $connections { [$inst findITerm $pin] connect $net }
  lappend added $inst
  return $inst
}
proc gate {master name inputs} {
  set output [new_net ${name}_y]
  set connections [dict create Y $output]
  foreach pin {A B C D E} net $inputs {
    if {$net ne ""} { dict set connections $pin $net }
  }
  new_cell $master $name $connections
  return $output
}

# A load condition as nets of complemented register values: each net in zeros must be 0
# and each in ones must be 1. Returns the condition and its complement, or only the
# complement where the condition itself has no use.
proc condition {name zeros ones {both 1}} {
  set fails {}
  set chunk 0
  for {set i 0} {$i < [llength $zeros]} {incr i 4} {
    set part [lrange $zeros $i [expr {$i + 3}]]
    switch [llength $part] {
      1 { lappend fails [lindex $part 0] }
      2 { lappend fails [gate OR2x2_ASAP7_75t_L ${name}_or[incr chunk] $part] }
      3 { lappend fails [gate OR3x1_ASAP7_75t_L ${name}_or[incr chunk] $part] }
      4 { lappend fails [gate OR4x1_ASAP7_75t_L ${name}_or[incr chunk] $part] }
    }
  }
  set holds {}
  for {set i 0} {$i < [llength $ones]} {incr i 5} {
    set part [lrange $ones $i [expr {$i + 4}]]
    switch [llength $part] {
      1 { lappend holds [lindex $part 0] }
      2 { lappend holds [gate AND2x2_ASAP7_75t_L ${name}_and[incr chunk] $part] }
      3 { lappend holds [gate AND3x1_ASAP7_75t_L ${name}_and[incr chunk] $part] }
      4 { lappend holds [gate AND4x1_ASAP7_75t_L ${name}_and[incr chunk] $part] }
      5 { lappend holds [gate AND5x1_ASAP7_75t_L ${name}_and[incr chunk] $part] }
    }
  }
  switch [llength $holds] {
    0 {}
    1 { lappend fails [gate INVx1_ASAP7_75t_L ${name}_inv $holds] }
    2 { lappend fails [gate NAND2x1_ASAP7_75t_L ${name}_nand $holds] }
    3 { lappend fails [gate NAND3x1_ASAP7_75t_L ${name}_nand $holds] }
    default { error "eco: condition $name has too many terms" }
  }
  if {[llength $fails] ni {2 3}} { error "eco: condition $name has [llength $fails] parts" }
  set inputs [llength $fails]
  set false [gate OR${inputs}x[expr {$inputs == 2 ? 2 : 1}]_ASAP7_75t_L ${name}_or $fails]
  if {!$both} { return [list {} $false] }
  set true [gate NOR${inputs}x1_ASAP7_75t_L ${name}_nor $fails]
  return [list $true $false]
}

# the clock gate behind a register, through the buffers of its tree
proc clock_gate_of {inst} {
  set net [pin_net $inst CLK]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "eco: clock net [$net getName] has no driver" }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [string map {\\[ [ \\] ]} [$driver getName]]
    }
    set net [pin_net $driver A]
  }
}

# A register that loads a value when a condition holds. It takes the clock net of the first
# release register of its stage that the release netlist keeps, after checking that this net
# comes from the stage's own clock gate, and it enters that register's scan chain just ahead
# of it. Returns the complement of the new register's value.
set new_flops {}
proc load_register {name cell references gate load value_n} {
  global new_flops registers
  lassign $load true false
  set found [lmap reference $references { expr {[dict exists $registers $reference] ? $reference : [continue]} }]
  if {![llength $found]} { error "eco: none of $references is in the release database" }
  set ref [register [lindex $found 0]]
  set clock_gate [clock_gate_of $ref]
  if {[string first $gate $clock_gate] != 0} {
    error "eco: [lindex $found 0] is clocked by $clock_gate, not by $gate"
  }
  set data [new_net ${cell}_d]
  set output [new_net ${cell}_qn]
  new_cell AOI22x1_ASAP7_75t_L ${cell}_load \
    [dict create A1 $true A2 $value_n B1 $false B2 $output Y $data]
  set chain_in [pin_net $ref SI]
  [$ref findITerm SI] disconnect
  set flop [new_cell SDFHx1_ASAP7_75t_L [string map {[ \\[ ] \\]} $name] [dict create \
    CLK [pin_net $ref CLK] SE [pin_net $ref SE] SI $chain_in D $data QN $output]]
  [$ref findITerm SI] connect $output
  lappend new_flops [list $flop $ref]
  puts "eco: $name beside [lindex $found 0], clocked by $clock_gate"
  return $output
}

# lanes of the release database
set lanes 0
while {[dict exists $registers "u_lane\[$lanes\].u_core.mv_bits\[0\]"]} { incr lanes }
if {$lanes < 2} { error "eco: $lanes lanes found" }
puts "eco: $lanes lanes"

# each lane: the flag at block start, its copy at the loop stage and at the tail
set excluded_n {}
for {set k 0} {$k < $lanes} {incr k} {
  set lane "u_lane\[$k\].u_core"
  set cell "eco_lane${k}"

  set marker [lmap bit {0 1 2 3 4 5 6 7} { value_n "u_rate_prep.seq_mvbits\[[expr {8 * $k + $bit}]\]" }]
  set marker_n [lindex [condition ${cell}_marker $marker {} 0] 1]
  set start [condition ${cell}_start \
    [concat [value_n $lane.a_valid] [lmap bit {0 1 2 3 4 5} { value_n "$lane.a_n\[$bit\]" }]] {}]
  set flag_n [load_register "$lane.mv_excluded\$_DFFE_PP_" ${cell}_flag [list "$lane.mv_bits\[0\]"] $lane.u_gate_read \
    $start $marker_n]

  set loop [condition ${cell}_account \
    [concat [value_n $lane.h_valid] [lmap bit {0 1 2 3 4 5} { value_n "$lane.h_n\[$bit\]" }]] {}]
  set loop_n [load_register "$lane.i_excluded\$_DFFE_PP_" ${cell}_loop [list $lane.i_half] $lane.u_gate_loop $loop $flag_n]

  set tail [condition ${cell}_last [value_n $lane.i_valid] \
    [lmap bit {0 1 2 3 4 5} { value_n "$lane.i_n\[$bit\]" }]]
  # only lane 0 keeps the half flag at the tail; the total leaves the tail on the same clock
  lappend excluded_n [load_register "$lane.t_excluded\$_DFFE_PP_" ${cell}_tail [list $lane.t_half "$lane.total\[0\]"] \
    $lane.u_gate_loop $tail $loop_n]
}

# Each compare register of the decision stage holds a < b for the totals of lanes a and b. The
# select stage reads it keyed by the flags, as the majority of (not flag a, flag b, a < b), so
# its loads move to the complement of that key: the majority of (flag a, not flag b, not a < b).
# A missing fourth lane's flag is 1, and its key reduces to (flag b and a < b). Its compare
# registers never load a 1, but they are kept, so their keys are formed too and the select
# stage stays a function of its registers as in the RTL. Scan inputs, and buffers that only
# feed them, stay on the register.
proc scan_only {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} { return 1 }
  set inst [$iterm getInst]
  if {![regexp {^(HB|BUF)} [[$inst getMaster] getName]]} { return 0 }
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {[$load getInst] ne $inst && ![scan_only $load]} { return 0 }
  }
  return 1
}
set compares {less_10 {1 0} less_32 {3 2} less_high[0][1] {2 1} less_high[0][0] {2 0}
  less_high[1][1] {3 1} less_high[1][0] {3 0}}
set flags {}
set keyed {}
dict for {compare pair} $compares {
  lassign $pair a b
  set flop [register "u_decide.$compare"]
  set less_n [pin_net $flop QN]
  set name eco_decide_[string map {[ _ ] {}} $compare]
  set loads [lmap iterm [$less_n getITerms] {
    expr {[$iterm getInst] eq $flop || [scan_only $iterm] ? [continue] : $iterm}
  }]
  if {![llength $loads]} {
    puts "eco: u_decide.$compare feeds only the scan chain"
    continue
  }
  if {$a >= $lanes} {
    set key_n [gate OR2x2_ASAP7_75t_L $name [list [lindex $excluded_n $b] $less_n]]
  } else {
    if {![dict exists $flags $a]} {
      dict set flags $a [gate INVx1_ASAP7_75t_L eco_decide_flag$a [list [lindex $excluded_n $a]]]
    }
    set key_n [gate MAJx2_ASAP7_75t_L $name [list [dict get $flags $a] [lindex $excluded_n $b] $less_n]]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $key_n
  }
  lappend keyed [list $flop [llength $loads]]
}

# Ring crossing: the core acknowledges every request, in reset too, and copies only out of
# reset. The request synchroniser loses its reset and ack follows it: the reset input of each
# one's AND2 (rst_q_n) or NOR2 (its complement) moves to the gate's other input. The enable of
# the copy's clock gate takes rst_q_n.
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "eco: net [$net getName] has no driver"
}
proc through_buffers {net} {
  while {[regexp {^(BUF|HB)} [[[driver $net] getMaster] getName]]} { set net [pin_net [driver $net] A] }
  return $net
}
proc gate_of {name} {
  set inst [driver [through_buffers [pin_net [register $name] D]]]
  if {![regexp {^(AND2|NOR2)x} [[$inst getMaster] getName]]} {
    error "eco: $name is driven by [[$inst getMaster] getName], not by a two-input gate"
  }
  return $inst
}
proc reset_input {inst reset_net} {
  foreach pin {A B} {
    if {[through_buffers [pin_net $inst $pin]] eq $reset_net} { return $pin }
  }
  error "eco: [$inst getName] has no input from [$reset_net getName]"
}
set reset_n_net [pin_net [register u_ring.rst_q_n] QN]
set reset_inverter [lmap iterm [$reset_n_net getITerms] {
  expr {[regexp {^INV} [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : [continue]}
}]
if {[llength $reset_inverter] != 1} { error "eco: rst_q_n has [llength $reset_inverter] inverters" }
set reset_net [pin_net [lindex $reset_inverter 0] Y]
foreach name {u_ring.u_sync_req.stage1 u_ring.u_sync_req.stage2 u_ring.ack} {
  set inst [gate_of $name]
  set pin [reset_input $inst [expr {[regexp {^AND2} [[$inst getMaster] getName]] ? $reset_net : $reset_n_net}]]
  set other [pin_net $inst [expr {$pin eq "A" ? "B" : "A"}]]
  [$inst findITerm $pin] disconnect
  [$inst findITerm $pin] connect $other
  puts "eco: $name from [$inst getName] with $pin on [$other getName]"
}
set copy_gate [$block findInst u_ring.u_gate_sets.u_icg]
if {$copy_gate eq "NULL"} { error "eco: no clock gate u_ring.u_gate_sets.u_icg" }
set load_net [pin_net $copy_gate ENA]
set enable [gate AND2x2_ASAP7_75t_L eco_ring_load [list $load_net $reset_net]]
[$copy_gate findITerm ENA] disconnect
[$copy_gate findITerm ENA] connect $enable

puts "eco: [llength $added] cells added, [llength $new_flops] of them flip-flops, [llength $keyed] compares keyed"
write_db $results/eco_1_netlist.odb

# Free room is where a row holds only LVT fillers, so a new cell never sits in an SLVT implant
# region. Fillers come out only under the sites that a new cell takes.
set lvt_fillers [lsearch -all -inline $filler_cells *_L]
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$box yMin] [list $row [$box xMin]]
}
set fillers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $lvt_fillers} continue
  set box [$inst getBBox]
  dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set room [dict create]
dict for {y list} $fillers {
  set runs {}
  foreach filler [lsort -integer -index 0 $list] {
    lassign $filler x0 x1
    if {[llength $runs] && [lindex $runs end 1] == $x0} {
      lset runs end 1 $x1
    } else {
      lappend runs [list $x0 $x1]
    }
  }
  dict set room $y $runs
  dict set fillers $y [lsort -integer -index 0 $list]
}
set row_ys [lsort -integer [dict keys $room]]

set removed {}
proc place_cell {inst x_target y_target} {
  global room row_ys rows fillers removed site_width row_height
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach y $row_ys {
    set dy [expr {abs($y + $row_height / 2 - $y_target)}]
    if {[llength $best] && $dy >= [lindex $best 0]} continue
    set origin [lindex [dict get $rows $y] 1]
    foreach run [dict get $room $y] {
      lassign $run x0 x1
      if {$x1 - $x0 < $width} continue
      set x [expr {min(max($x_target - $width / 2, $x0), $x1 - $width)}]
      set x [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
      if {$x < $x0} { incr x $site_width }
      if {$x + $width > $x1} continue
      set cost [expr {abs($x + $width / 2 - $x_target) + $dy}]
      if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $x $y] }
    }
  }
  if {![llength $best]} { error "eco: no room for [$inst getName]" }
  lassign $best cost x y

  # fillers under the cell out, and the room split around it
  set kept {}
  foreach filler [dict get $fillers $y] {
    lassign $filler f0 f1 finst
    if {$f1 > $x && $f0 < $x + $width} {
      lappend removed [$finst getName]
      odb::dbInst_destroy $finst
    } else {
      lappend kept $filler
    }
  }
  dict set fillers $y $kept
  set runs {}
  foreach run [dict get $room $y] {
    lassign $run x0 x1
    if {$x0 <= $x && $x + $width <= $x1} {
      if {$x > $x0} { lappend runs [list $x0 $x] }
      if {$x1 > $x + $width} { lappend runs [list [expr {$x + $width}] $x1] }
    } else {
      lappend runs $run
    }
  }
  dict set room $y $runs

  $inst setOrient [[lindex [dict get $rows $y] 0] getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $cost
}

# centre of the placed cells that share a net with inst
proc connection_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
      set box [$neighbour getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![llength $xs]} { return {} }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# flip-flops beside their reference registers, then gates in the order made, each at the
# centre of its placed connections
set distances {}
foreach pair $new_flops {
  lassign $pair flop ref
  set box [$ref getBBox]
  lappend distances [place_cell $flop [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set pending [lmap inst $added { expr {[$inst isPlaced] ? [continue] : $inst} }]
while {[llength $pending]} {
  set left {}
  foreach inst $pending {
    set centre [connection_centre $inst]
    if {![llength $centre]} { lappend left $inst; continue }
    lappend distances [place_cell $inst {*}$centre]
  }
  if {[llength $left] == [llength $pending]} { error "eco: [llength $left] cells with no placed connection" }
  set pending $left
}
filler_placement -prefix ECO_FILL_ $lvt_fillers
check_placement -verbose
puts [format "eco: %d cells placed, %.1f um at most from their target, %d fillers removed" \
  [llength $added] [expr {[tcl::mathfunc::max {*}$distances] / double([$block getDbUnitsPerMicron])}] [llength $removed]]
write_db $results/eco_2_place.odb

# Wires of every net whose pins changed or moved are removed, and the incremental route
# gives those nets new guides.
proc touched_nets {} {
  global cells_before pins_before
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { dict set touched [$iterm getNet] 1 }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![dict exists $pins_before $name] ||
        [dict get $pins_before $name] ne [lsort [lmap iterm [$net getITerms] { $iterm getId }]]} {
      dict set touched $net 1
    }
  }
  return [lmap net [dict keys $touched] { expr {[$net getSigType] in {POWER GROUND} ? [continue] : $net} }]
}
proc reroute {} {
  global reports
  global_route -start_incremental
  set removed 0
  foreach net [touched_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }

    # the router takes a net as changed when a pin joins it in an incremental session
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
  }
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
  set unrouted [lmap net [touched_nets] { expr {[llength [$net getGuides]] ? [continue] : [$net getName]} }]
  if {[llength $unrouted]} { puts "eco: nets without guides: $unrouted" }
  estimate_parasitics -global_routing
  return $removed
}
set rewired [reroute]
puts "eco: [llength [touched_nets]] nets touched, $rewired routed wires removed"
write_db $results/eco_3_groute.odb

# Ends of the change: the data and scan inputs of the new registers, the scan inputs that now
# follow them, and the select stage. Hold is judged against the margins of the release's
# last repair, by class.
set change_ends {}
foreach pair $new_flops {
  lassign $pair flop ref
  lappend change_ends [$flop findITerm D] [$flop findITerm SI] [$ref findITerm SI]
}

# and the registers of the select stage, which read the keys
foreach name {u_decide.dec_cand[0] u_decide.dec_cand[1]} { lappend change_ends [[register $name] findITerm D] }

# and the rewired ring registers and the copy's clock gate
foreach name {u_ring.u_sync_req.stage2 u_ring.ack} { lappend change_ends [[register $name] findITerm D] }
lappend change_ends [$copy_gate findITerm ENA]
proc end_slacks {iterm} {
  set pin [sta::db_to_sta_pin $iterm]
  set setup [get_property [lindex [find_timing_paths -path_delay max -scenes ss -to $pin] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min -scenes ff -to $pin] 0] slack]
  return [list [get_full_name $pin] $setup $hold]
}
proc short_ends {} {
  global change_ends eco_hold_margins
  set short {}
  foreach iterm $change_ends {
    lassign [end_slacks $iterm] name setup hold
    set margin [dict get $eco_hold_margins [expr {[$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] ne "SI" ? "data" : "scan"}]]
    if {$hold < $margin} { lappend short [list $iterm $name $setup $hold] }
  }
  return $short
}
proc report_ends {file} {
  global change_ends
  set out [open $file w]
  puts $out [format "%-56s %10s %10s" end setup_ss hold_ff]
  foreach iterm $change_ends {
    lassign [end_slacks $iterm] name setup hold
    puts $out [format "%-56s %10.1f %10.1f" $name $setup $hold]
  }
  close $out
  puts [read [open $file]]
}
report_ends $reports/eco_ends_groute.rpt

# Delay cells at ends short of their hold margin, where setup has room, each placed at its
# end, and routed again
set delay_cells 0
for {set round 1} {$round <= 3} {incr round} {
  set short [short_ends]
  if {![llength $short]} break
  set inserted 0
  foreach end $short {
    lassign $end iterm name setup hold
    if {$setup < $eco_hold_setup_room} {
      puts "eco: $name is $hold ps short of hold margin, with $setup ps of setup"
      continue
    }
    set cell eco_hold_$delay_cells
    insert_buffer -buffer_cell $eco_hold_cell -load_pins [list [string map {[ \\[ ] \\]} $name]] \
      -buffer_name $cell -net_name ${cell}_net
    set inst [$block findInst $cell]
    lappend added $inst
    set box [[$iterm getInst] getBBox]
    place_cell $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    incr delay_cells
    incr inserted
  }
  if {!$inserted} break
  filler_placement -prefix ECO_FILL_ $lvt_fillers
  reroute
}
puts "eco: $delay_cells delay cells at hold ends"
check_placement -verbose
write_db $results/eco_4_repair.odb

# detailed route of the nets without wires; wires of every other net are kept
set_thread_count $route_threads
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
set markers [route_markers $reports/eco_drc.rpt]
if {$markers > 0} {
  write_db $results/eco_markers.odb
  error "eco: $markers router violations left, see $reports/eco_drc.rpt"
}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
write_db $results/8_eco.odb

# routed timing of the change and of the whole block
extract_and_read $results/8_eco.spef
report_ends $reports/eco_ends_routed.rpt
report_stage 8_eco

# what the change added, removed and rewired
set cells_after [layout_state]
set masters [dict create]
set fill_added 0
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {$master in $filler_cells} { incr fill_added; continue }
  dict incr masters $master
}
set moved 0
dict for {name place} $cells_before {
  if {[dict exists $cells_after $name] && [dict get $cells_after $name] ne $place} { incr moved }
}
set removed_logic [lmap name $removed { expr {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] ni $filler_cells ? $name : [continue]} }]
set out [open $reports/eco_summary.rpt w]
puts $out "lanes                 $lanes"
puts $out "logic cells added     [tcl::mathop::+ {*}[dict values $masters]]"
puts $out "flip-flops added      [llength $new_flops]"
puts $out "delay cells added     $delay_cells"
puts $out "fillers removed       [llength $removed]"
puts $out "fillers added         $fill_added"
puts $out "release cells moved   $moved"
puts $out "logic cells removed   [llength $removed_logic]"
puts $out "nets touched          [llength [touched_nets]]"
puts $out ""
dict for {master count} [lsort -stride 2 $masters] { puts $out [format "%-24s %4d" $master $count] }
close $out

# the cells of the change, for the picture, and the fillers that they replace
set out [open $reports/eco_cells.txt w]
puts $out [join [lsort -dictionary [lmap inst $added { $inst getName }]] \n]
close $out
# the fillers that the new cells replace
set out [open $reports/eco_removed_fillers.txt w]
puts $out [join [lsort -dictionary $removed] \n]
close $out
if {$moved || [llength $removed_logic]} { error "eco: $moved release cells moved, [llength $removed_logic] logic cells removed" }
