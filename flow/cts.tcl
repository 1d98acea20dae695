source flow/common.tcl
source flow/route_settings.tcl
load_corner_stage $results/4_place.odb $corners
set_routing_layers -signal $route_signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set block [ord::get_db_block]

# The fences have placed their registers. They now admit other cells, so
# that hold buffers on the port nets can stand beside the registers.
foreach region [$block getRegions] {
  $region setRegionType INCLUSIVE
}

# macro clock pins leave the net, so that the tree balances registers alone
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $macro_clock_pins || [$iterm getNet] eq "NULL"} continue
    dict lappend macro_pins $inst [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "cts: [dict size $macro_pins] macros off the clock net"

estimate_parasitics -placement
set tree_options {}
if {[info exists ::env(CTS_ARGS)]} { set tree_options $::env(CTS_ARGS) }
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -apply_ndr $clock_ndr {*}$tree_options

# leaf buffers below a net, those that drive registers, with their inputs
proc tree_leaves {net} {
  set leaves {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        foreach out [$inst getITerms] {
          if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
          lappend next [$out getNet]
          foreach load [[$out getNet] getITerms] {
            set master [[$load getInst] getMaster]
            if {[$master isSequential] && ![string match ICG* [$master getName]]} {
              lappend leaves [list $inst $iterm]
              break
            }
          }
        }
      }
    }
    set frontier $next
  }
  return [lsort -unique $leaves]
}

# Each macro gets a buffer of its own near its clock pins, fed from the
# net above its nearest register leaf. It is then clocked within about 40 ps
# of the registers, so hold into it stays small, and the leaves keep their
# load. Fed from higher up, the macros came earlier but the registers
# under that net later, and setup lost more than it gained.
#
# A macro clock buffer draws about 40 uA, more than any other cell. At the
# cut end of a row beside its memory, away from the VDD stacks, one had
# 13.6 mV of drop. Each now stands under the nearest VDD strap clear of
# its memory, whose stack feeds its rail directly.
set dbu [$block getDbUnitsPerMicron]
set vdd_straps {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
    lappend vdd_straps [expr {([$wire xMin] + [$wire xMax]) / 2}]
  }
}
set vdd_straps [lsort -integer -unique $vdd_straps]
if {![llength $vdd_straps]} { error "cts: no VDD strap on M9" }
set strap_clearance [expr {round(2.0 * $dbu)}]

set count 0
dict for {inst pins} $macro_pins {
  lassign [lindex $pins 0] first net
  set leaves [tree_leaves $net]
  if {![llength $leaves]} { error "cts: no register leaf under [$net getName] for [$inst getName]" }
  set box [$first getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    lassign $leaf buffer input
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $px) + abs($by - $py)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set chosen $leaf
    }
  }
  lassign $chosen buffer input
  set feed [$input getNet]
  set macro_box [$inst getBBox]
  set strap_x ""
  foreach x $vdd_straps {
    if {$x > [$macro_box xMin] - $strap_clearance && $x < [$macro_box xMax] + $strap_clearance} continue
    if {$strap_x eq "" || abs($x - $px) < abs($strap_x - $px)} { set strap_x $x }
  }
  set names {}
  foreach pin $pins {
    set iterm [lindex $pin 0]
    $iterm connect $feed
    lappend names [$inst getName]/[[$iterm getMTerm] getName]
  }
  insert_buffer -buffer_cell $macro_clock_buffer -load_pins $names \
    -location [list [expr {double($strap_x) / $dbu}] [expr {double($py) / $dbu}]] \
    -buffer_name clk_macro_$count -net_name clk_macro_net_$count
  puts "cts: [$inst getName] near [$buffer getName], from [$feed getName], buffer at x [expr {double($strap_x) / $dbu}]"
  incr count
}

detailed_placement
set_dont_touch [get_cells clk_macro_*]

# later repair and legalisation would move them off their straps
foreach inst [$block getInsts] {
  if {[string match clk_macro_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}

# port budgets move to the mean arrival of the built tree
set ::clock_tree_built 1
read_constraints $sdc

estimate_parasitics -placement
report_stage 5_cts_tree
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_options

# delay cells on long wires can break the slew limit at the slow corner
repair_design -slew_margin $slew_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_options

# ports that still meet logic after repair get a buffer of their own
set port_count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set logic 0
  foreach iterm [$net getITerms] {
    if {([$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]) ||
        ([$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal])} {
      set master [[[$iterm getInst] getMaster] getName]
      if {![string match BUF* $master] && ![string match HB* $master]} { set logic 1 }
    }
  }
  if {!$logic} continue
  insert_buffer -buffer_cell $port_buffer -net [$net getName] \
    -buffer_name port_buf_$port_count -net_name port_net_$port_count
  incr port_count
}
puts "cts: $port_count ports buffered"
set_dont_touch [get_cells -quiet port_buf_*]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 5_cts
report_clock_skew > $reports/5_cts_skew.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -scenes ss \
  > $reports/5_cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -scenes ff \
  >> $reports/5_cts_paths.rpt
write_db $results/5_cts.odb
