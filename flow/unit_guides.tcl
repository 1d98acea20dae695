set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core_x0 [$core xMin]
set core_y0 [$core yMin]

# Guides are sized for a fill of 90% of the placement density, so that no
# region asks the placer for more than the density it is given. Memory pins
# keep a strip of two channels for their own lane, and regions stand half a
# channel apart so that the glue between units has somewhere to go.
set channel [expr {round($macro_channel * $dbu)}]
set strip [expr {2 * $channel}]
set gap [expr {$channel / 2}]
set guide_fill [expr {0.9 * $place_density}]

proc snap_x {x {to round}} {
  expr {$::core_x0 + int([tcl::mathfunc::$to [expr {double($x - $::core_x0) / $::site_width}]]) * $::site_width}
}
proc snap_y {y {to round}} {
  expr {$::core_y0 + int([tcl::mathfunc::$to [expr {double($y - $::core_y0) / $::row_height}]]) * $::row_height}
}
proc um2 {area} { expr {$area / double($::dbu) / $::dbu} }

# boxes are {x0 y0 x1 y1} in database units
proc box_area {box} {
  lassign $box x0 y0 x1 y1
  expr {$x1 > $x0 && $y1 > $y0 ? double($x1 - $x0) * ($y1 - $y0) : 0.0}
}
proc overlap_area {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  box_area [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}
proc grow {box by} {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $by}] [expr {$y0 - $by}] [expr {$x1 + $by}] [expr {$y1 + $by}]
}

# full-width pieces below and above the cut, then those beside it; slivers narrower than a channel go
proc subtract {boxes cut} {
  lassign $cut cx0 cy0 cx1 cy1
  set pieces {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
      lappend pieces $box
      continue
    }
    set low [expr {max($y0, $cy0)}]
    set high [expr {min($y1, $cy1)}]
    if {$cy0 > $y0} { lappend pieces [list $x0 $y0 $x1 $cy0] }
    if {$cy1 < $y1} { lappend pieces [list $x0 $cy1 $x1 $y1] }
    if {$cx0 > $x0} { lappend pieces [list $x0 $low $cx0 $high] }
    if {$cx1 < $x1} { lappend pieces [list $cx1 $low $x1 $high] }
  }
  lmap box $pieces {
    lassign $box x0 y0 x1 y1
    if {$x1 - $x0 < $::channel || $y1 - $y0 < $::channel} continue
    set box
  }
}

# macros, the sides their pins face, and the strips in front of those pins
proc pin_sides {inst} {
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set pin [$iterm getBBox]
    set distances [list W [expr {[$pin xMin] - [$box xMin]}] E [expr {[$box xMax] - [$pin xMax]}] \
      S [expr {[$pin yMin] - [$box yMin]}] N [expr {[$box yMax] - [$pin yMax]}]]
    dict set sides [lindex [lsort -stride 2 -index 1 -integer $distances] 0] 1
  }
  dict keys $sides
}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set sides [pin_sides $inst]
  lassign $outline x0 y0 x1 y1
  set strips {}
  foreach side $sides {
    lappend strips [dict get [list W [list [expr {$x0 - $strip}] $y0 $x0 $y1] E [list $x1 $y0 [expr {$x1 + $strip}] $y1] \
      S [list $x0 [expr {$y0 - $strip}] $x1 $y0] N [list $x0 $y1 $x1 [expr {$y1 + $strip}]]] $side]
  }
  set owner ""
  regexp {^u_lane\[(\d+)\]\.} [string map {\\ {}} [$inst getName]] -> owner
  lappend macros [dict create outline $outline sides $sides strips $strips owner $owner]
}
proc usable_area {box} {
  set area [box_area $box]
  foreach macro $::macros {
    set area [expr {$area - [overlap_area $box [dict get $macro outline]]}]
  }
  return $area
}

# cells of each guided unit; the rest, but for the pass-through fences, stays free
set members [dict create]
set member_area [dict create]
set free_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [$inst getGroup] ne "NULL"} continue
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_lane\[(\d+)\]\.} $name -> lane]} {
    set unit unit_lane_$lane
  } elseif {[string match u_xform.* $name]} {
    set unit unit_xform
  } elseif {[string match u_rate_prep.* $name]} {
    set unit unit_rate
  } elseif {[string match u_res_in.* $name]} {
    set unit unit_res_in
  } else {
    set free_area [expr {$free_area + $area}]
    continue
  }
  dict lappend members $unit $inst
  if {[dict exists $member_area $unit]} { set area [expr {$area + [dict get $member_area $unit]}] }
  dict set member_area $unit $area
}
set lanes [llength [lsearch -all [dict keys $members] unit_lane_*]]
foreach unit {unit_xform unit_rate unit_res_in} {
  if {![dict exists $members $unit]} { error "unit guides: no cells found for $unit" }
}
if {$lanes < 2} { error "unit guides: $lanes lanes found" }

# lanes span the floorplan's columns between the pass-through fences
set west_fence [$block findRegion pass_west]
set east_fence [$block findRegion pass_east]
if {$west_fence eq "NULL" || $east_fence eq "NULL"} { error "unit guides: pass-through fences not found" }
set fence_boxes {}
foreach fence [list $west_fence $east_fence] {
  set box [lindex [$fence getBoundaries] 0]
  lappend fence_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set span_x0 [expr {[lindex $fence_boxes 0 2] + $channel}]
set span_x1 [expr {[lindex $fence_boxes 1 0] - $channel}]
set lane_pitch [expr {($span_x1 - $span_x0) / $lanes}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

# free strips along the north and south edges, for the ports' own logic
set band_y0 [snap_y [expr {[$core yMin] + $channel}]]
set band_y1 [snap_y [expr {[$core yMax] - $channel}]]

# north gaps: the core width less the north macros and their strips
set gaps [list [list $span_x0 $span_x1]]
foreach macro $macros {
  lassign [dict get $macro outline] x0 y0 x1 y1
  if {($y0 + $y1) / 2 < $centre_y} continue
  set sides [dict get $macro sides]
  set x0 [expr {$x0 - ("W" in $sides ? $strip : $gap)}]
  set x1 [expr {$x1 + ("E" in $sides ? $strip : $gap)}]
  set left {}
  foreach interval $gaps {
    lassign $interval low high
    if {$x1 <= $low || $x0 >= $high} {
      lappend left $interval
      continue
    }
    if {$x0 > $low} { lappend left [list $low $x0] }
    if {$x1 < $high} { lappend left [list $x1 $high] }
  }
  set gaps $left
}

# The transform and the rate unit stand below the north macro row, one lane
# pitch wide each and as deep as their cells need, on either side of the
# centre or of a middle coefficient memory there. The residual input fills
# the north gap above them, next to its pins, because about 1,550 nets tie it
# to the transform. Left free, it spread thinly along the gaps between guides.
set north_row [$core yMax]
foreach macro $macros {
  lassign [dict get $macro outline] x0 y0 x1 y1
  if {($y0 + $y1) / 2 > $centre_y} { set north_row [expr {min($north_row, $y0)}] }
}
set centre_top [snap_y [expr {$north_row - $channel}] floor]
set guides [dict create]
set spans [dict create]
set centre_boxes {}
foreach {unit side} {unit_xform west unit_rate east} {
  set best ""
  foreach interval $gaps {
    lassign $interval low high
    if {$side eq "west" && $low < $centre_x} {
      set edge [expr {min($high, $centre_x - $gap / 2)}]
      if {$best eq "" || $edge > $best} { set best $edge; set head $interval }
    } elseif {$side eq "east" && $high > $centre_x} {
      set edge [expr {max($low, $centre_x + $gap / 2)}]
      if {$best eq "" || $edge < $best} { set best $edge }
    }
  }
  if {$best eq ""} { error "unit guides: no north gap $side of the centre" }
  if {$side eq "west"} {
    set x0 [snap_x [expr {$best - $lane_pitch}] ceil]
    set x1 [snap_x $best floor]
  } else {
    set x0 [snap_x $best ceil]
    set x1 [snap_x [expr {$best + $lane_pitch}] floor]
  }
  set depth [expr {[dict get $member_area $unit] / $guide_fill / ($x1 - $x0)}]
  set y0 [expr {[snap_y [expr {$centre_top - $depth}]] - $row_height}]
  if {$y0 < $band_y0} { error "unit guides: $unit needs [format %.1f [expr {$depth / $dbu}]] um of depth below the north macros" }
  dict set guides $unit [list [list $x0 $y0 $x1 $centre_top]]
  dict set spans $side [list $x0 $x1]
}
lassign $head low high
set box [list [snap_x [expr {max($low, [lindex [dict get $spans west] 0])}] ceil] \
  [snap_y [expr {$centre_top + $gap}] ceil] \
  [snap_x [expr {min($high, [lindex [dict get $spans east] 1])}] floor] $band_y1]
dict set guides unit_res_in [list $box]
foreach unit {unit_xform unit_rate unit_res_in} {
  lassign [lindex [dict get $guides $unit] 0] x0 y0 x1 y1
  lassign [grow [list $x0 $y0 $x1 $y1] $gap] x0 y0 x1 y1
  lappend centre_boxes [list [snap_x $x0 floor] [snap_y $y0 floor] [snap_x $x1 ceil] [snap_y $y1 ceil]]
}

# lane borders share out what is left so that each lane gets room in
# proportion to its cells
proc lane_area {x} {
  global span_x0 band_y0 band_y1 centre_boxes
  set box [list $span_x0 $band_y0 $x $band_y1]
  set area [usable_area $box]
  foreach cut $centre_boxes {
    set area [expr {$area - [overlap_area $box $cut]}]
  }
  return $area
}
set lane_total 0.0
for {set lane 0} {$lane < $lanes} {incr lane} {
  set lane_total [expr {$lane_total + [dict get $member_area unit_lane_$lane]}]
}
set room [lane_area $span_x1]
set borders [list $span_x0]
set share 0.0
for {set lane 0} {$lane < $lanes - 1} {incr lane} {
  set share [expr {$share + [dict get $member_area unit_lane_$lane] / $lane_total}]
  set low $span_x0
  set high $span_x1
  while {$high - $low > $site_width} {
    set middle [expr {($low + $high) / 2}]
    if {[lane_area $middle] < $share * $room} { set low $middle } else { set high $middle }
  }
  lappend borders [snap_x $high]
}
lappend borders $span_x1

for {set lane 0} {$lane < $lanes} {incr lane} {
  set x0 [lindex $borders $lane]
  set x1 [lindex $borders [expr {$lane + 1}]]
  if {$lane > 0} { set x0 [expr {$x0 + $gap / 2}] }
  if {$lane < $lanes - 1} { set x1 [expr {$x1 - $gap / 2}] }
  set boxes [list [list [snap_x $x0] $band_y0 [snap_x $x1] $band_y1]]
  foreach cut $centre_boxes {
    set boxes [subtract $boxes $cut]
  }
  dict set guides unit_lane_$lane $boxes
}

# no guide covers the pin strip of a memory that is not its own
dict for {unit boxes} $guides {
  regexp {unit_lane_(\d+)} $unit -> own
  foreach macro $macros {
    if {[info exists own] && [dict get $macro owner] eq $own} continue
    foreach cut [dict get $macro strips] {
      set boxes [subtract $boxes $cut]
    }
  }
  unset -nocomplain own
  dict set guides $unit $boxes
}

# every guide, and the space left to free cells, must hold its cells below the placement density
set report [open $reports/unit_guides.rpt w]
puts $report [format "%-14s %6s %11s %11s %6s" guide boxes room_um2 cells_um2 fill]
set guided_room 0.0
set failed {}
dict for {unit boxes} $guides {
  set room 0.0
  foreach box $boxes {
    set room [expr {$room + [usable_area $box]}]
  }
  set guided_room [expr {$guided_room + $room}]
  set fill [expr {[dict get $member_area $unit] / $room}]
  puts $report [format "%-14s %6d %11.1f %11.1f %6.3f" $unit [llength $boxes] [um2 $room] \
    [um2 [dict get $member_area $unit]] $fill]
  if {$fill > $place_density} { lappend failed $unit }
}
set core_room [usable_area [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
foreach box $fence_boxes {
  set core_room [expr {$core_room - [usable_area $box]}]
}
set free_room [expr {$core_room - $guided_room}]
set free_fill [expr {$free_area / $free_room}]
puts $report [format "%-14s %6s %11.1f %11.1f %6.3f" free - [um2 $free_room] [um2 $free_area] $free_fill]
close $report
puts [read [open $reports/unit_guides.rpt]]
if {$free_fill > $place_density} { lappend failed free }
if {[llength $failed]} {
  error "unit guides: [join $failed {, }] filled beyond the placement density of $place_density"
}

dict for {unit boxes} $guides {
  set region [odb::dbRegion_create $block $unit]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $unit]
  foreach inst [dict get $members $unit] {
    $group addInst $inst
  }
}

# Once placed, the units give up their guides. Detailed placement keeps
# every cell that is not a member out of a region of any type, so repair
# and clock buffers would otherwise be pushed into the gaps between them.
proc remove_unit_guides {} {
  foreach region [[ord::get_db_block] getRegions] {
    if {![string match unit_* [$region getName]]} continue
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}
