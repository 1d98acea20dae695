# timing corners: the slow one first, as read by the common setup
set corners {SS FF}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# Delay cells are freed for hold repair. Each input port needs about 60 ps
# of hold at the slow corner against the mean clock arrival, which takes
# one delay cell or five buffers.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# clock tree
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_wire_layer M5
set clock_ndr root_only
set macro_clock_pins {clk rclk wclk}
set macro_clock_buffer BUFx12_ASAP7_75t_L
set port_buffer BUFx2_ASAP7_75t_L

# repair
set setup_margin 0
set hold_margin 5
set slew_margin 10
set eco_hold_cell HB1xp67_ASAP7_75t_L

# Sign-off's extraction reads up to 4.8 ps less hold at FF than the router's at memory and flop data
# pins, 3.4 ps at scan inputs and 1.4 ps at output ports (run R21). The routed layout is repaired to
# these margins, so that hold at sign-off keeps about 4 ps.
set eco_hold_margins {memory 9 data 9 scan 7.5 port 5.5}
set eco_hold_setup_room 50

# further hold repair options, from the tool include
set hold_options {}
if {[info exists ::env(HOLD_ARGS)]} { set hold_options $::env(HOLD_ARGS) }

# global route, capacity withheld by layer; M1 serves pin access alone
set route_signal_layers M2-M7
set route_adjustments {M2 0.35 M3 0.25 M4 0.2 M5 0.2 M6 0.2 M7 0.3}
set route_threads 8

# detailed route
set route_iterations 64

# fill
# the filler placer matches the threshold flavour of the neighbours, so gaps between SLVT cells need SL fillers
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set extraction_rules $platform/rcx_patterns.rules

# views
set view_dir $results/views

# the Liberty files of one corner, macros included
proc corner_libraries {corner} {
  global vt_list libdir
  set files {}
  foreach vt $vt_list {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files [glob $libdir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
    }
    lappend files $libdir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro {fakeregfile_64x64 fakeram7_128x64} {
    lappend files $libdir/$macro.lib
  }
  return $files
}

# Each corner becomes a scene of its own. The slow libraries are already
# read, and a scene takes its delays only from the files named for it.
proc define_corner_scenes {names} {
  foreach corner $names {
    if {$corner ne "SS"} {
      foreach file [corner_libraries $corner] {
        if {![string match *fake* $file]} { read_liberty $file }
      }
    }
  }
  foreach corner $names {
    define_scene [string tolower $corner] -liberty [corner_libraries $corner]
  }
}

proc load_corner_stage {odb names {constraints ""}} {
  global sdc platform
  if {$constraints eq ""} { set constraints $sdc }
  read_db $odb
  define_corner_scenes $names
  read_constraints $constraints
  source $platform/setRC.tcl
}

# worst and total slack and failing ends at each corner, and the limits broken
proc report_stage {name} {
  global reports corners
  set out [open $reports/${name}_timing.rpt w]
  puts $out [format "%-7s %-7s %10s %12s %8s" corner check worst_ps total_ps failing]
  foreach corner $corners {
    set scene [string tolower $corner]
    foreach {side check} {max setup min hold} {
      set worst ""
      foreach end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
      }
      set total 0.0
      set failing [find_timing_paths -path_delay $side -scenes $scene -slack_max 0 \
        -group_path_count 1000000 -endpoint_path_count 1]
      foreach end $failing {
        set total [expr {$total + [get_property $end slack]}]
      }
      puts $out [format "%-7s %-7s %10.1f %12.1f %8d" $corner $check $worst $total [llength $failing]]
    }
    with_output_to_variable limits {
      report_check_types -scenes $scene -max_slew -max_capacitance -max_fanout -violators
    }
    puts $out [format "%-7s %-7s %32d" $corner limits [regexp -all {\(VIOLATED\)} $limits]]
  }
  close $out
  puts [read [open $reports/${name}_timing.rpt]]
}

# one extraction serves every corner, read for each scene
proc read_parasitics {file} {
  global corners
  foreach corner $corners {
    read_spef -corner [string tolower $corner] $file
  }
}

proc extract_and_read {file} {
  global extraction_rules
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $file
  read_parasitics $file
}

# markers in the router's report; a missing report is an error
proc route_markers {file} {
  if {![file exists $file]} { error "no router report $file" }
  set text [read [open $file]]
  return [regexp -all -line {^\s*violation type} $text]
}
