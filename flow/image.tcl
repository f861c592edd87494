# Picture of a placed or routed level, from its DEF
set level $::env(LEVEL)
set stage $::env(STAGE)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
# A top reads its partitions' abstracts, from the folders that PARTITION_BUILDS names.
if {[info exists ::env(PARTITION_BUILDS)]} {
  foreach folder $::env(PARTITION_BUILDS) {
    read_lef build/$folder/views/$folder.lef
  }
}
read_def build/$level/$stage.def

# Cells and macros, with the signal wires once routed
set options {}
if {$stage eq "place"} {
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
  }
} else {
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}

save_image -width $::env(WIDTH) {*}$options $::env(IMAGE)
