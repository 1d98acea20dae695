source flow/common.tcl
read_db $results/2_floorplan.odb

# the kit gives M8 and M9 no resistance, which the grid checks need
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# M8 straps run along the rails, so each lies midway between two rails, narrow enough to clear the
# via stacks on both
set block [ord::get_db_block]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / [$block getDbUnitsPerMicron]}]
set strap_m8_rows [expr {round($strap_m8_pitch / $row_height / 2)}]
add_pdn_stripe -grid core -layer M8 -width $strap_m8_width -pitch [expr {2 * $strap_m8_rows * $row_height}] \
  -offset [expr {($strap_m8_first_row + 0.5) * $row_height}] \
  -spacing [expr {($strap_m8_rows - 1) * $row_height - $strap_m8_width}]

# the floorplan centres every memory on two neighbouring straps of this pattern
add_pdn_stripe -grid core -layer M9 -width $strap_m9_width -pitch $strap_m9_pitch \
  -offset $strap_m9_offset -spacing [expr {$strap_m9_pitch / 2 - $strap_m9_width}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $stack_cut_pitch

# narrow stacks keep M5 and M7 under their maximum widths, and the pitch keeps V6 and V8 apart
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $stack_cut_pitch -max_columns $stack_columns

# memories
# A memory draws about 11 mA, which the thin core M8 straps could not carry (257 mV of drop). So each
# memory gets its own M5 straps over its east-west M4 bars and wide M8 bars, joined to the M9 straps
# above it. Lower straps are kept to the memories, where the drop report showed the need.
define_pdn_grid -name memories -macro -cells {fakeregfile_64x64 fakeram7_128x64} \
  -halo {1 1 1 1} -voltage_domains CORE
add_pdn_stripe -grid memories -layer M5 -width $memory_m5_width -pitch $memory_m5_pitch \
  -offset $memory_m5_offset -spacing [expr {$memory_m5_pitch / 2 - $memory_m5_width}]
add_pdn_stripe -grid memories -layer M8 -width $memory_m8_width -pitch $memory_m8_pitch \
  -offset $memory_m8_offset -spacing [expr {$memory_m8_pitch / 2 - $memory_m8_width}]
add_pdn_connect -grid memories -layers {M4 M5}

# the rows keep the M6 pads of the stacks under the wide M8 bars within M6's 640 nm vertical width
add_pdn_connect -grid memories -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_columns $stack_columns \
  -max_rows $stack_rows
add_pdn_connect -grid memories -layers {M8 M9} -cut_pitch $stack_cut_pitch
pdngen
fault_hook GRID

# every memory lies under a whole M9 strap of each net, which the floorplan's placement rule gives
set um_dbu [expr {double([$block getDbUnitsPerMicron])}]
set m9_straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend m9_straps [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set strapless 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set mbox [$inst getBBox]
  set found {}
  foreach net {VDD VSS} {
    set whole {}
    foreach strap $m9_straps {
      lassign $strap strap_net sx0 sy0 sx1 sy1
      if {$strap_net eq $net && $sx0 >= [$mbox xMin] && $sx1 <= [$mbox xMax] &&
          $sy0 <= [$mbox yMin] && $sy1 >= [$mbox yMax]} {
        lappend whole [format "%.3f-%.3f" [expr {$sx0 / $um_dbu}] [expr {$sx1 / $um_dbu}]]
      }
    }
    if {![llength $whole]} {
      puts "power grid: [$inst getName] has no whole $net strap over it"
      incr strapless
    }
    lappend found "$net [join $whole ,]"
  }
  puts [format "power grid: %s x %.3f-%.3f, whole M9 straps: %s" [$inst getName] \
    [expr {[$mbox xMin] / $um_dbu}] [expr {[$mbox xMax] / $um_dbu}] [join $found "; "]]
}
if {$strapless} { error "power grid: $strapless memory rails have no whole M9 strap over the memory" }

# every supply pin on its net, and each net whole
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message] || $message == 0} {
    error "power grid: $net is not connected everywhere $message"
  }
}
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} { error "power grid: $floating supply pins on no net" }

write_db $results/3_pdn.odb
