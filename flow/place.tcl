# Repair, detailed placement and placed timing at the slow corner
source flow/common.tcl
source flow/checks.tcl

load_stage globalplace
set_routing_layers -signal $routing_layers

estimate_parasitics -placement
buffer_ports

# buffer_ports passes over the inputs under case analysis (the test pins), so each of those
# that meets logic gets its buffer here. Timing repair would take it out again, since the pin
# is constant in functional mode.
set block [ord::get_db_block]
foreach port [all_inputs -no_clocks] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [regexp {^(BUF|INV|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set_dont_touch [insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name port_buffer \
    -net_name port_buffer]
}

repair_design

detailed_placement
check_placement -verbose
check_constraints
check_macros
check_supplies
check_threshold_mix

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/reports/place_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/reports/place_hold.txt
report_design_area > $build/reports/place_area.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

save_stage place
write_verilog $build/place.v
