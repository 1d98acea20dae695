# plain flops become mux-scan flops of the same drive; SE goes to scan_en now, SI at stitching
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set unswapped {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    if {[[$inst getMaster] isSequential] && ![string match ICG* $name] && ![[$inst getMaster] isBlock]} {
      lappend unswapped [$inst getName]
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} { error "scan swap: no scan twin for $name" }

  # the scan flop has two pins more, so the instance is made anew under its own name
  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} { dict set nets $pin $net }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
  [$inst findITerm SE] connect $scan_enable
  if {$group ne "NULL"} { $group addInst $inst }
  incr swapped
}
puts "scan swap: $swapped flops"
if {[llength $unswapped]} {
  error "scan swap: [llength $unswapped] registers have no scan twin, such as [lindex $unswapped 0]"
}
