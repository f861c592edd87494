# Global placement, timing-driven
source flow/common.tcl
source flow/checks.tcl

load_stage floorplan
set_routing_layers -signal $routing_layers

global_placement -timing_driven -density $placement_density
source flow/scan_stitch.tcl
if {[info exists spare_groups]} {
  source flow/spares.tcl
}

check_constraints
check_macros
check_supplies 0

save_stage globalplace
write_verilog $build/globalplace.v
