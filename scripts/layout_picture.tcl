set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach lef {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
  read_lef $platform/lef/$lef.lef
}
foreach lef [split [string trim [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}]]] {
  if {$lef ne ""} {
    read_lef $lef
  }
}
read_def $::env(DEF_FILE)

# PICTURE
save_image -width 900 $::env(PNG_FILE)
