# Views of a routed partition for the top: LEF abstract and one timing model per corner.
# Each corner runs in a session of its own, since with several loaded every model takes the
# slow corner's clock-to-output. The port drivers stay out of the models.
source flow/common.tcl

set corner $::env(CORNER)
set ::views_without_drivers 1
set ::clock_tree_built 1
load_stage final $corner
read_spef $build/views/$level.spef

write_timing_model -library_name ${level}_$corner $build/views/$level.$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
