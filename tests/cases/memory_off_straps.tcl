# one regfile memory moves a quarter of the M9 pitch east once the grid is drawn, off its two straps
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_level_mem* [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setLocation [expr {[lindex [$inst getLocation] 0] + round(2.5 * $dbu)}] [lindex [$inst getLocation] 1]
    break
  }
}
