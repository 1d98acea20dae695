source flow/settings.tcl

set kind $::env(VIEW_KIND)
set file $::env(VIEW_FILE)
set dump [open $::env(VIEW_DUMP) w]

proc um {value} {
  format %.4f [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc box_line {layer box} {
  join [list [$layer getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# abstract on the kit's technology alone
if {$kind eq "lef"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $file
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} { error "$file: no macro $design" }
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} { puts $dump "layer [$layer getName] [um [$layer getWidth]]" }
  }
  puts $dump "macro [$master getName] [$master getType] [um [$master getWidth]] [um [$master getHeight]]"
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        puts $dump "pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [box_line [$box getTechLayer] $box]"
      }
    }
  }
  foreach box [$master getObstructions] {
    puts $dump "obs [box_line [$box getTechLayer] $box]"
  }
}

# timing view alone, as a top reads it
if {$kind eq "liberty"} {
  read_liberty $file
  set library [get_libs -quiet $::env(VIEW_LIBRARY)]
  if {$library eq ""} { error "$file: no library $::env(VIEW_LIBRARY)" }
  set cell [get_lib_cells -quiet $::env(VIEW_LIBRARY)/$design]
  if {$cell eq ""} { error "$file: no cell $design" }
  puts $dump "library [get_name $library] cell [get_name $cell]"
  foreach pin [get_lib_pins -of_objects $cell] {
    puts $dump "pin [get_name $pin] [get_property $pin direction]"
  }
}

close $dump
