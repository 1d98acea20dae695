source flow/settings.tcl

# the fault cases under tests/cases run the stages on other inputs, into a folder of their own
if {[info exists ::env(FLOW_SDC)]} { set sdc $::env(FLOW_SDC) }
if {[info exists ::env(FLOW_RESULTS)]} {
  set results $::env(FLOW_RESULTS)
  set reports $results/reports
}
proc fault_hook {name} {
  if {[info exists ::env(FLOW_FAULT_$name)]} { uplevel #0 [list source $::env(FLOW_FAULT_$name)] }
}
file mkdir $results $reports
set_thread_count $threads

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}

foreach vt $vt_list {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $libdir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty $libdir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeregfile_64x64 fakeram7_128x64} {
  read_liberty $libdir/$macro.lib
}

# an object query that finds nothing is an error, not a warning
proc read_constraints {file} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::loose_$command
    proc ::$command {args} [string map [list @ $command] {
      set found [::loose_@ {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "@ $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::loose_$command ::$command
  }
  if {$failed} {
    error "$file: $message"
  }
}

proc load_stage {odb} {
  global sdc platform
  read_db $odb
  read_constraints $sdc
  source $platform/setRC.tcl
}

# every endpoint constrained, no loop cut by chance, no clock missing
proc check_constraints {} {
  global reports
  check_setup -verbose > $reports/check_setup.rpt
  set lines [split [string trim [read [open $reports/check_setup.rpt]]] \n]
  if {[llength $lines] > 0 && [lindex $lines 0] ne ""} {
    puts [join [lrange $lines 0 20] \n]
    error "check_setup found [llength $lines] lines of problems"
  }
}
