# Clock tree, then setup and hold repair at the slow and fast corners
source flow/common.tcl
source flow/checks.tcl

load_corners place
set_routing_layers -signal $routing_layers
set block [ord::get_db_block]

# The tree is routed on M5, whose resistance is well under the platform's clock estimate.
set_wire_rc -clock -layer M5

# SRAM clock pins
# They leave the net while the tree is built, or the tree builder would balance them as sinks
# like any flop, and get a tree of their own afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macros} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter {is_clock==1}] {
    set net [get_nets -of_objects $pin]
    lappend sram_clocks [get_full_name $pin] [get_full_name $net]
    disconnect_pin [get_full_name $net] [get_full_name $pin]
  }
}
puts "SRAM clock pins off the tree: [expr {[llength $sram_clocks] / 2}]"

# Tree
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -sink_clustering_size $clock_cluster_size
report_cts -out_file $build/reports/cts.txt

if {[llength $sram_clocks]} {
  source flow/sram_clocks.tcl
}

# Port budgets follow the tree from here on.
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1

# Repair
set cells_before [llength [$block getInsts]]
repair_limits
repair_timing -setup -setup_margin $setup_margin
set cells_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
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
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/reports/cts_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $build/reports/cts_hold.txt
report_clock_skew -digits 1 > $build/reports/cts_skew.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

save_stage cts
