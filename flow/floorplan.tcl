source flow/common.tcl

read_verilog $netlist
link_design $design
read_constraints $sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }

# die from the netlist
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    # flops count at the size of their scan twins, which replace them below
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
      set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
      set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
  }
}
set site_width 0.054
set row_height 0.27
set core_height [expr {sqrt(($cell_area + $macro_area) / $utilisation / $aspect)}]
set core_width [expr {$core_height * $aspect}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set x0 $core_margin
set y0 $core_margin

# memory pins, 48 nm apart on the west edge, must land on M4 tracks (0.012 + k * 0.048 um) or the
# router finds no access to them. The north row is flipped, so its pins sit a fixed distance below
# the core edge, and the core grows by whole rows until every north memory is on the tracks.
proc first_pin_centre {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "floorplan: [$master getName] has no signal pin"
}
set north_pins {}
foreach inst $macros {
  if {[regexp {u_coef_mem|u_snap_store} [$inst getName]]} {
    lappend north_pins [lindex [first_pin_centre [$inst getMaster]] 1]
  }
}
set rows [expr {round($core_height / $row_height)}]
for {set extra 0} {$extra < 8} {incr extra} {
  set top [dbu [expr {$y0 + ($rows + $extra) * $row_height}]]
  set aligned 1
  foreach pin_y $north_pins {
    if {($top - $pin_y - 12) % 48} { set aligned 0 }
  }
  if {$aligned} break
}
if {!$aligned} { error "floorplan: no core height puts the north memory pins on M4 tracks" }
set core_height [expr {($rows + $extra) * $row_height}]
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$x1 + $core_margin}] [expr {$y1 + $core_margin}]] \
  -core_area [list $x0 $y0 $x1 $y1]
source $platform/openRoad/make_tracks.tcl

# pass-through stages, found from the ports
proc port_registers {pattern direction} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set net [$bterm getNet]
    set frontier [list $net]
    for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
      set next {}
      foreach net $frontier {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set sequential [expr {[[$inst getMaster] isSequential]}]
          if {$direction eq "input" && [$iterm isInputSignal]} {
            if {$sequential} { lappend found $inst; continue }
            foreach out [$inst getITerms] {
              if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
            }
          } elseif {$direction eq "output" && [$iterm isOutputSignal]} {
            if {$sequential} { lappend found $inst; continue }
            foreach in [$inst getITerms] {
              if {[$in isInputSignal] && [$in getNet] ne "NULL"} { lappend next [$in getNet] }
            }
          }
        }
      }
      set frontier $next
    }
  }
  return [lsort -unique $found]
}
set stage1 [port_registers pt_in_* input]
set stage2 [port_registers pt_out_* output]
puts "floorplan: pass-through stage 1 [llength $stage1] registers, stage 2 [llength $stage2]"
if {[llength $stage1] < 513 || [llength $stage2] < 513} {
  error "pass-through registers not found from the pt_in and pt_out ports"
}

# scan flops are a quarter wider than the plain ones
set fence_width [expr {1.25 * [llength $stage1] * 1.08 * $row_height / $core_height / $pt_fence_density}]
set fence_width [expr {ceil($fence_width / $site_width) * $site_width}]
foreach {name members fx0 fx1} [list \
    pass_west $stage1 $x0 [expr {$x0 + $fence_width}] \
    pass_east $stage2 [expr {$x1 - $fence_width}] $x1] {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [dbu $fx0] [dbu $y0] [dbu $fx1] [dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members { $group addInst $inst }
}

# macros: lanes are columns west to east between the pass-through fences
set lane_x0 [expr {$x0 + $fence_width + $macro_channel}]
set lane_x1 [expr {$x1 - $fence_width - $macro_channel}]
set lanes 0
foreach inst $macros {
  if {[regexp {u_lane\W*(\d+)} [$inst getName] -> lane]} {
    set lanes [expr {max($lanes, $lane + 1)}]
  }
}
set lane_pitch [expr {($lane_x1 - $lane_x0) / $lanes}]

# Each memory lies under two whole neighbouring M9 straps, one of each net, with equal margins: the
# straps are centred at x0 + offset + k * pitch / 2 and alternate between the nets, so a memory is
# moved from its planned x to the nearest such position, towards its lane where it hugs a lane edge.
# A narrow memory (8.36 um) otherwise catches only part of a VDD strap at most positions.
proc on_straps {x width toward} {
  set step [expr {$::strap_m9_pitch / 2.0}]
  set margin [expr {($width - $step - $::strap_m9_width) / 2.0}]
  if {$margin < 0} { error "floorplan: a memory $width um wide cannot hold two whole M9 straps" }
  set first [expr {$::x0 + $::strap_m9_offset - $::strap_m9_width / 2.0 - $margin}]
  set k [expr {($x - $first) / $step}]
  set k [dict get [list east [expr {ceil($k)}] west [expr {floor($k)}] either [expr {round($k)}]] $toward]
  return [expr {$first + $k * $step}]
}

# memories keep their pins on a side edge, turned towards the logic of their own lane
proc place_memory {inst row pins x toward} {
  set x [on_straps $x [um [[$inst getMaster] getWidth]] $toward]
  $inst setOrient [dict get {north,W MX north,E R180 south,W R0 south,E MY} $row,$pins]
  $inst setLocation 0 0
  set box [$inst getBBox]
  set x [expr {[dbu $x] - [$box xMin]}]
  if {$row eq "north"} {
    set y [expr {[dbu $::y1] - [$box yMax]}]
  } else {
    set y [expr {[dbu $::y0] - [$box yMin]}]
  }
  $inst setLocation $x $y
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set pin [$iterm getBBox]
    set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
    $inst setLocation [expr {$x + 12 + round(($centre - 12) / 48.0) * 48 - $centre}] $y
    break
  }
  $inst setPlacementStatus FIRM
}

# coefficient memories hug the outer side of their lane to leave the north centre free
set middle [expr {($lanes - 1) / 2.0}]
set snapshot {}
foreach inst $macros {
  set name [$inst getName]
  set width [um [[$inst getMaster] getWidth]]
  if {[regexp {u_lane\W*(\d+)} $name -> lane]} {
    set lane_left [expr {$lane_x0 + $lane * $lane_pitch}]
    set lane_centre [expr {$lane_left + $lane_pitch / 2}]
    if {[string match *u_coef_mem* $name]} {
      if {$lane < $middle} {
        place_memory $inst north E [expr {$lane_left + 1.0}] east
      } elseif {$lane > $middle} {
        if {$lane == $lanes - 1} { set coef_east $inst }
        place_memory $inst north W [expr {$lane_left + $lane_pitch - 1.0 - $width}] west
      } else {
        place_memory $inst north W $lane_centre either
      }
    } elseif {[string match *u_level_mem* $name]} {
      if {$lane < $middle} {
        place_memory $inst south E [expr {$lane_centre - $width}] either
      } else {
        place_memory $inst south W $lane_centre either
      }
    } else {
      error "floorplan: no place for macro $name"
    }
  } elseif {[string match *u_snap_store* $name]} {
    set snapshot $inst
  } else {
    error "floorplan: no place for macro $name"
  }
}
if {$snapshot eq ""} { error "floorplan: snapshot memory not found" }
set width [um [[$snapshot getMaster] getWidth]]
set snapshot_x [expr {[um [[$coef_east getBBox] xMin]] - $macro_channel - 1.0 - $width}]
place_memory $snapshot north W $snapshot_x west

# every memory pin on an M4 track and an M5 track
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set pin [$iterm getBBox]
    if {(([$pin xMin] + [$pin xMax]) / 2 - 12) % 48 || (([$pin yMin] + [$pin yMax]) / 2 - 12) % 48} {
      error "floorplan: [$iterm getName] at ([$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]) misses the M4 and M5 tracks"
    }
  }
}

fault_hook MACROS

# macro legality: inside the core, apart, and a free channel on each pin side
proc pin_side {inst} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set sides {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set distances [list W [$shape xMin] E [expr {$width - [$shape xMax]}] \
          S [$shape yMin] N [expr {$height - [$shape yMax]}]]
        dict set sides [lindex [lsort -stride 2 -index 1 -integer $distances] 0] 1
      }
    }
  }
  set turn [dict get {R0 {W W E E S S N N} R90 {W S S E E N N W} R180 {W E E W S N N S} R270 {W N N E E S S W}
    MY {W E E W S S N N} MX {W W E E S N N S}} [$inst getOrient]]
  return [lsort [lmap side [dict keys $sides] { dict get $turn $side }]]
}
set channel [dbu $macro_channel]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [dbu $x0] || [$box yMin] < [dbu $y0] || [$box xMax] > [dbu $x1] || [$box yMax] > [dbu $y1]} {
    error "floorplan: [$inst getName] leaves the core"
  }
  set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach side [pin_side $inst] {
    switch $side {
      W { lset keepout 0 [expr {[$box xMin] - $channel}] }
      E { lset keepout 2 [expr {[$box xMax] + $channel}] }
      S { lset keepout 1 [expr {[$box yMin] - $channel}] }
      N { lset keepout 3 [expr {[$box yMax] + $channel}] }
    }
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$obox xMin] < [lindex $keepout 2] && [$obox xMax] > [lindex $keepout 0] &&
        [$obox yMin] < [lindex $keepout 3] && [$obox yMax] > [lindex $keepout 1]} {
      error "floorplan: [$other getName] lies in the keep-out of [$inst getName]"
    }
  }
  puts "floorplan: [$inst getName] [$inst getOrient] at ([um [$box xMin]], [um [$box yMin]]), pins [pin_side $inst]"
}

# pins
proc track_snap {value offset pitch} {
  expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}
proc place_group {names side centre pitch layer} {
  global x1 y1 core_margin dbu
  set count [llength $names]
  set start [expr {$centre - ($count - 1) * $pitch / 2.0}]
  set index 0
  foreach name $names {
    set along [expr {$start + $index * $pitch}]
    switch $side {
      north { set location [list [track_snap $along 0.012 0.048] [expr {$y1 + $core_margin}]] }
      south { set location [list [track_snap $along 0.012 0.048] 0] }
      west  { set location [list 0 [track_snap $along 0.016 0.064]] }
      east  { set location [list [expr {$x1 + $core_margin}] [track_snap $along 0.016 0.064]] }
    }
    set wire [um [[[ord::get_db_tech] findLayer $layer] getWidth]]
    if {$side in {north south}} { set size [list $wire 0.3] } else { set size [list 0.3 $wire] }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}
proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}
proc port_width {name} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match "$name\\\[*" [$bterm getName]]} { incr count }
  }
  return $count
}

set centre [expr {($x0 + $x1) / 2}]
set res_pins [concat res_valid [bus res_data [port_width res_data]] [bus res_mvbits [port_width res_mvbits]] \
  [bus res_slot [port_width res_slot]] res_first res_last res_ready]
set ctx_pins [concat ctx_valid [bus ctx_data [port_width ctx_data]] [bus ctx_slot [port_width ctx_slot]] \
  ctx_first ctx_last ctx_ready]
set res_span [expr {[llength $res_pins] * $pin_pitch_north}]
place_group $res_pins north [expr {$centre - 1.0 - $res_span / 2}] $pin_pitch_north M5
place_group {clk} north $centre $pin_pitch_north M5
set snapshot_box [$snapshot getBBox]
place_group $ctx_pins north [um [expr {([$snapshot_box xMin] + [$snapshot_box xMax]) / 2}]] $pin_pitch_north M5
place_group {rst_n ring_clk ring_rst_n ring_shift ring_update ring_in ring_out} north \
  [expr {$lane_x0 + $lane_pitch / 2}] $pin_pitch_north M5

set lvl_pins [concat lvl_ready lvl_valid [bus lvl_data [port_width lvl_data]] [bus lvl_cand [port_width lvl_cand]] lvl_last]
place_group $lvl_pins south $centre $pin_pitch_north M5
place_group [concat scan_en [bus scan_in 16]] south [expr {$lane_x0 + $lane_pitch}] $pin_pitch_south M5
place_group [bus scan_out 16] south [expr {$lane_x1 - $lane_pitch}] $pin_pitch_south M5

# the pass-through bus runs straight across, bit 0 at the south
set pt_width [port_width pt_in_data]
set pt_pitch [expr {($core_height - 2.0) / $pt_width}]
set pt_centre [expr {($y0 + $y1) / 2}]
place_group [concat [bus pt_in_data $pt_width] pt_in_valid] west $pt_centre $pt_pitch $pt_pin_layer
place_group [concat [bus pt_out_data $pt_width] pt_out_valid] east $pt_centre $pt_pitch $pt_pin_layer

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no side"
  }
}

# taps, and no rows that no tap reaches
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $tap_halo -halo_width_y $tap_halo
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP}} {
    lassign [$inst getLocation] tx ty
    dict lappend taps $ty $tx
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set reached 0
  if {[dict exists $taps [$box yMin]]} {
    foreach tx [dict get $taps [$box yMin]] {
      if {$tx >= [$box xMin] && $tx < [$box xMax]} { set reached 1; break }
    }
  }
  if {!$reached} {
    puts "floorplan: row [$row getName] gets no tap, removed"
    odb::dbRow_destroy $row
  }
}

# scan inputs stay open until stitching
check_constraints
source flow/scan_swap.tcl

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
