# Hold of the routed top at the fast corner alone, as sign-off times it, mended by ECO
source flow/common.tcl
source flow/checks.tcl
source flow/top_common.tcl

# With one corner loaded, the inputs launch from the register nearest the fast corner's mean
# arrival, at its early arrival, and the extracted wires stand in for the estimates.
set ::clock_tree_built 1
load_stage routed FF
set_top_layer_values
set_routing_layers -signal $routing_layers
set block [ord::get_db_block]
# The timer takes the extracted wires only once they are read back.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/reports/hold_eco_before.spef
read_spef $build/reports/hold_eco_before.spef
report_checks -path_delay min -group_path_count 20 -digits 1 > $build/reports/hold_eco_before.txt
report_worst_slack -min -digits 1

# Repair
# Every cell stays where it is, and only the new buffers are placed.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin

set fresh {}
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend fresh $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
}
puts "hold cells added or resized: [llength $fresh], nets rerouted: [dict size $touched]"

set statuses {}
foreach inst [$block getInsts] {
  if {$inst ni $fresh && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst status} $statuses {
  $inst setPlacementStatus $status
}

# Incremental route of the nets that changed
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $build/reports/congestion_hold_eco.rpt
set_thread_count 8
detailed_route -output_drc $build/reports/hold_eco_drc.rpt -verbose 1
set antennas [check_antennas -report_file $build/reports/hold_eco_antenna.txt]
if {$antennas} {
  error "$antennas antenna violations, see $build/reports/hold_eco_antenna.txt"
}

# Fill and checks
filler_placement $fill_cells
global_connect
check_placement -verbose
check_macros
check_supplies
check_threshold_mix

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/reports/hold_eco_after.spef
read_spef $build/reports/hold_eco_after.spef
report_checks -path_delay min -group_path_count 20 -digits 1 > $build/reports/hold_eco_after.txt
report_worst_slack -min -digits 1
report_design_area

save_stage final
write_verilog -remove_cells $fill_cells $build/final.v
