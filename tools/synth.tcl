# usage: gatesyn tools/synth.tcl TOP FILELIST SDC OUTDIR [DEFINE=VALUE ..]
lassign $argv top filelist sdc outdir
set defines [lrange $argv 4 end]
set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $outdir

set_thread_count 4

# cells, then the memories, whose units differ
foreach vt $::env(SYNTH_VT) {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $libdir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty $libdir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeregfile_64x64 fakeram7_128x64} {
  read_liberty $libdir/$macro.lib
}

# DFFHQx4 has no scan twin, and the other flops and latches have none either
# flops and clock gates stay LVT, and only logic may take SLVT
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
  DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}

# the memory models are for simulation only
set sources {}
set listdir [file dirname $filelist]
foreach line [split [read [open $filelist]] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
  if {[string match "*models/*" $line]} continue
  if {[file pathtype $line] eq "relative" && ![file exists $line]} { set line [file join $listdir $line] }
  lappend sources $line
}

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy {*}$::env(SYNTH_KEEP)

set options {}
foreach define $defines { lappend options -define $define }
read_rtl -top $top {*}$options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $outdir/stages
report_results
report_cell_usage > $outdir/cells.rpt
report_design_area
report_checks -path_count 20 > $outdir/paths.rpt
write_netlist -flat $outdir/$top.v
