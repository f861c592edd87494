# Views of an ECO's routed slice for the top, one corner a session as for the base revision
source flow/common.tcl

set build $::env(ECO_BUILD)
set corner $::env(CORNER)
set ::views_without_drivers 1
set ::clock_tree_built 1
load_stage final $corner
read_spef $build/views/$level.spef

write_timing_model -library_name ${level}_$corner $build/views/$level.$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
