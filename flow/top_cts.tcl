# Clock tree of the top, then setup and hold repair at the slow and fast corners
source flow/common.tcl
source flow/checks.tcl
source flow/top_common.tcl

load_corners place
set_routing_layers -signal $routing_layers
set_top_layer_values
set block [ord::get_db_block]
set_wire_rc -clock -layer $clock_wire_layer

# Tree
# The partitions' clock pins are sinks with the insertion delay that their timing views give
# (min and max_clock_tree_path), so the tree reaches each pin that much before the top's own
# registers, and the partitions' port registers see the clock with the pin registers.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -sink_clustering_size $clock_cluster_size
report_cts -out_file $build/reports/cts.txt

# Port budgets follow the tree from here on.
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
report_partition_clocks
report_clock_skew -digits 1
report_clock_latency -digits 1

# Repair
set cells_before [llength [$block getInsts]]
# The scan enable is constant under case analysis in both modes, and its net would keep all
# its loads without -case_ports.
repair_design -slew_margin $limit_margin -cap_margin $limit_margin -case_ports
repair_timing -setup -setup_margin $setup_margin
set cells_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin [top_hold_margin]
set cells_hold [llength [$block getInsts]]
puts "cells added: [expr {$cells_setup - $cells_before}] for slew and setup, [expr {$cells_hold - $cells_setup}] for hold"

detailed_placement
check_placement -verbose
check_constraints
check_macros
check_supplies
check_threshold_mix

# Timing at both corners
estimate_parasitics -placement
report_partition_clocks
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/reports/cts_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $build/reports/cts_hold.txt
report_clock_skew -digits 1 > $build/reports/cts_skew.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

save_stage cts
