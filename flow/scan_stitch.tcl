set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# chains by clock: 0 to 14 on clk, 15 on ring_clk
set ring_flops {}
foreach cell [all_registers -clock ring_clk -cells] {
  dict set ring_flops [string map {\\ {}} [get_full_name $cell]] 1
}
set core_flops {}
set ring_list {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[dict exists $ring_flops [string map {\\ {}} [$inst getName]]]} {
    lappend ring_list $inst
  } else {
    lappend core_flops $inst
  }
}
if {[llength $ring_list] == 0 || [dict size $ring_flops] != [llength $ring_list]} {
  error "scan stitch: [dict size $ring_flops] registers on ring_clk, [llength $ring_list] of them scan flops"
}

# snake through bands of rows so that neighbours in a chain are neighbours in the layout
proc snake {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}
# A link between flops of two clock nets crosses two subtrees, whose skew
# needs a hold buffer on about one link in five. A chain therefore walks the
# flops of one clock net (the clock root or one gate's output) before the next.
set band [expr {round(5.0 * $dbu)}]
set groups [dict create]
foreach inst $core_flops {
  dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
}
set centres {}
dict for {net flops} $groups {
  set x 0
  set y 0
  foreach inst $flops {
    lassign [centre $inst] fx fy
    incr x $fx
    incr y $fy
  }
  lappend centres [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}] $net]
}
set group_band [expr {round(20.0 * $dbu)}]
set keyed {}
foreach centre $centres {
  lassign $centre x y net
  set row [expr {$y / $group_band}]
  lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $net]
}
set ordered {}
foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
  lappend ordered {*}[snake [dict get $groups [lindex $item 2]] $band]
}
puts "scan stitch: [dict size $groups] clock nets among [llength $core_flops] core scan flops"
set core_chains [expr {$scan_chains - 1}]
set length [expr {int(ceil([llength $ordered] / double($core_chains)))}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend chains [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}
lappend chains [snake $ring_list $band]

# a chain must not end on the first stage of a synchroniser, nor on a flop that drives a port
set first_stages {}
foreach cell [get_cells -hierarchical *sync*stage1*] {
  dict set first_stages [string map {\\ {}} [get_full_name $cell]] 1
}
proc unfit_end {inst} {
  global first_stages
  if {[dict exists $first_stages [string map {\\ {}} [$inst getName]]]} {
    return 1
  }
  set net [[$inst findITerm QN] getNet]
  expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}
}

set stitched 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [lindex $chains $chain]
  for {set last [expr {[llength $flops] - 1}]} {$last >= 0 && [unfit_end [lindex $flops $last]]} {incr last -1} {}
  if {$last < 0} { error "scan stitch: chain $chain has no flop to end on" }
  set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

  set port_in [$block findBTerm "scan_in\[$chain\]"]
  set port_out [$block findBTerm "scan_out\[$chain\]"]
  if {$port_in eq "NULL" || $port_out eq "NULL"} { error "scan stitch: scan ports of chain $chain missing" }
  set previous [$port_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port_in connect $previous
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[incr stitched]"]
      $output connect $previous
    }
  }

  # the tie that held the output low goes
  set tie_net [$port_out getNet]
  $port_out disconnect
  $port_out connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set sinks 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} { incr sinks }
    }
    if {$sinks == 0} {
      foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $tie_net
    }
  }
  puts "scan stitch: chain $chain, [llength $flops] flops, ends on [[lindex $flops end] getName]"
}

# scan_en fans out to every scan flop: a buffer tree, grouped by place
proc split_by_place {loads fanout} {
  if {[llength $loads] <= $fanout} { return [list $loads] }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$wide >= $tall ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
    [split_by_place [lrange $sorted $half end] $fanout]
}
set scan_enable [[$block findBTerm scan_en] getNet]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set loads {}
foreach iterm [$scan_enable getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [centre [$iterm getInst]] x y
  lappend loads [list $iterm $x $y]
}
set level 0
set buffers 0
while {[llength $loads] > $scan_en_fanout} {
  set next {}
  foreach group [split_by_place $loads $scan_en_fanout] {
    set name "scan_en_buffer_${level}_[incr buffers]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "${name}_out"]
    set x 0
    set y 0
    foreach load $group {
      lassign $load iterm lx ly
      $iterm disconnect
      $iterm connect $net
      incr x $lx
      incr y $ly
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $scan_enable
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
  }
  set loads $next
  incr level
}
puts "scan stitch: scan_en tree of $buffers buffers in $level levels"
