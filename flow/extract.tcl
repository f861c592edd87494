# Parasitics of the routed level, its constraints behind the tree, and timing at both corners
source flow/common.tcl

set ::clock_tree_built 1
load_corners final

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $build/views
write_spef $build/views/$level.spef
read_spef $build/views/$level.spef
write_sdc $build/views/$level.sdc

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/reports/final_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $build/reports/final_hold.txt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $build/reports/final_limits.txt
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
