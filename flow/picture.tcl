source flow/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
set stage 4_place
if {[info exists ::env(PICTURE_STAGE)]} {
  set stage $::env(PICTURE_STAGE)
}
read_def $results/$stage.def

save_image -resolution 0.1 $reports/$stage.png
