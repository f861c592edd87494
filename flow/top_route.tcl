# Global route of the top, repair on its wires, detailed route, fill and the final database
source flow/common.tcl
source flow/checks.tcl
source flow/top_common.tcl

set ::clock_tree_built 1
load_corners cts
set_routing_layers -signal $routing_layers
set_top_layer_values
set block [ord::get_db_block]

# Global route
# The partitions' abstracts block M1 to M6, so M7 is the only layer across them and every
# turn falls in a channel. It stops on overflow, and the congestion report then shows where.
set_global_routing_layer_adjustment $routing_layers $layer_adjustment
global_route -congestion_report_file $build/reports/congestion.rpt -verbose
save_stage globalroute

# Repair on global-route parasitics
estimate_parasitics -global_routing
# A level may even out its tree on the global routes first. A branch whose delay is mostly
# wire keeps its slow-corner arrival but comes late at the fast corner, which hold repair then
# pays for in delay cells that cost two and a half times as much at the slow corner.
if {[info exists route_clock_repair]} {
  report_clock_skew -digits 1
  repair_clock_tree
  estimate_parasitics -global_routing
  report_clock_skew -digits 1
}
report_partition_clocks
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
set cells_before [llength [$block getInsts]]
# The scan enable is constant under case analysis in both modes, and its net would keep all
# its loads without -case_ports.
repair_design -slew_margin $limit_margin -cap_margin $limit_margin -case_ports
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin [top_hold_margin]
# Under case analysis the nets of the test pins have no edges, so repair leaves slow cells on
# them, which the slew limits still cover (0.327 ns against 0.32 behind the scan enable on the
# first routed top). They are repaired with the case analysis lifted, and the constraints are
# read again.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
read_constraints func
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

save_stage routed
