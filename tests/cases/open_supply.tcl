# one memory loses its supply pin
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_level_mem* [$inst getName]] && [[$inst getMaster] isBlock]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
