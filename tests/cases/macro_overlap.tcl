# the snapshot memory lands on the first coefficient memory
set block [ord::get_db_block]
set target {}
foreach inst [$block getInsts] {
  if {[string match *u_coef_mem* [$inst getName]] && $target eq ""} { set target $inst }
}
foreach inst [$block getInsts] {
  if {[string match *u_snap_store* [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setLocation {*}[$target getLocation]
    $inst setPlacementStatus FIRM
  }
}
