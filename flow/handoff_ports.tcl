# arrival and required time at every port, each scene on one line
proc write_port_table {file} {
  global corners
  set out [open $file w]
  set names [lsort [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]]
  foreach port $names {
    foreach corner $corners {
      set scene [string tolower $corner]
      foreach {kind command} {arrival report_arrival required report_required} {
        with_output_to_variable text { $command -scene $scene -digits 3 [get_ports $port] }
        puts $out "$port $corner $kind [join [split [string trim $text] \n] { | }]"
      }
    }
  }
  close $out
}
