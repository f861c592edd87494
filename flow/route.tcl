# Global route, repair on its wires, detailed route, fill and the final database
source flow/common.tcl
source flow/checks.tcl

set ::clock_tree_built 1
load_corners cts
set_routing_layers -signal $routing_layers
set block [ord::get_db_block]

# SRAM pin edges
# The SRAM pins are 24 nm squares on M4, 24 nm from the ends of the macros' M4 supply bars.
# A V4 dropped onto a pin from an M5 track over it spreads M4 into the macro, too near those
# bar ends, so M5 is blocked over each pin edge and the router enters the pins on M4 from the
# channel. On the slice, two macros whose pins lay under M5 tracks left 600 markers without it.
set m5 [[[ord::get_db] getTech] findLayer M5]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macros} {
    continue
  }
  set box [$inst getBBox]
  set left {}
  set right {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] == [$box xMin]} {
      lappend left [$pin yMin] [$pin yMax]
    } elseif {[$pin xMax] == [$box xMax]} {
      lappend right [$pin yMin] [$pin yMax]
    }
  }
  if {[llength $left]} {
    odb::dbObstruction_create $block $m5 [expr {[$box xMin] - 12}] [tcl::mathfunc::min {*}$left] \
      [expr {[$box xMin] + 60}] [tcl::mathfunc::max {*}$left]
  }
  if {[llength $right]} {
    odb::dbObstruction_create $block $m5 [expr {[$box xMax] - 60}] [tcl::mathfunc::min {*}$right] \
      [expr {[$box xMax] + 12}] [tcl::mathfunc::max {*}$right]
  }
}

# Global route
# It stops on overflow, and the congestion report then shows where.
set_global_routing_layer_adjustment $routing_layers $layer_adjustment
global_route -congestion_report_file $build/reports/congestion.rpt -verbose
save_stage globalroute

# Repair on global-route parasitics
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
set cells_before [llength [$block getInsts]]
repair_limits
# A level short of area may repair the failing paths alone here. The repair otherwise sizes
# every cell anew, and the faster cells then take hold buffers.
set options [expr {[info exists route_setup_options] ? $route_setup_options : {}}]
repair_timing -setup -setup_margin $setup_margin {*}$options
repair_timing -hold -hold_margin $hold_margin
puts "cells added at global route: [expr {[llength [$block getInsts]] - $cells_before}]"
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/reports/globalroute_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $build/reports/globalroute_hold.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Detailed route
# The router's result depends on its thread count, so that is fixed here.
set_thread_count 8
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1

# Antennas
# The kit's technology LEF has no antenna rules, so the check must find nothing and there is
# nothing to repair.
set antennas [check_antennas -report_file $build/reports/antenna.txt]
if {$antennas} {
  error "$antennas antenna violations, see $build/reports/antenna.txt"
}

# Fill
filler_placement $fill_cells
global_connect
check_placement -verbose
check_macros
check_supplies
check_threshold_mix
report_design_area

save_stage final
write_verilog -remove_cells $fill_cells $build/final.v
