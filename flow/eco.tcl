# One ECO on a routed database: the functional patch, its cells placed, incremental routing
source flow/common.tcl
source flow/checks.tcl

set eco_build $::env(ECO_BUILD)
set eco_name $::env(ECO_NAME)
file mkdir $eco_build/reports

# Start database at both corners
set ::clock_tree_built 1
define_corners SS FF
foreach corner {SS FF} {
  read_libraries $corner $corner
}
read_db $::env(ECO_START)
read_constraints func
set_wire_values
set_routing_layers -signal $routing_layers
set block [ord::get_db_block]

# Cells of the start as routed, fill and taps aside
proc physical {inst} {
  global fill_cells
  set master [[$inst getMaster] getName]
  expr {$master in $fill_cells || [string match TAPCELL* $master]}
}
set before [dict create]
foreach inst [$block getInsts] {
  if {![physical $inst]} {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
set clock_cells [llength [get_cells -quiet clkbuf_*]]

source $eco_build/patch.tcl

remove_fillers
global_route -start_incremental

# Nets touched by the patch, whose wires go
set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
    dict set touched [$net getName] $net
  }
}
# The patch names cells and nets as the netlist writes them. The database keeps the
# brackets of a name from the netlist escaped.
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}
proc net_of {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [escaped $name]]
  }
  if {$net eq "NULL"} {
    error "patch names a net $name that does not exist"
  }
  return $net
}
proc inst_of {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [escaped $name]]
  }
  if {$inst eq "NULL"} {
    error "patch names a cell $name that does not exist"
  }
  return $inst
}
proc reconnect {inst pin name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  touch [$iterm getNet]
  $iterm disconnect
  set net [net_of $name]
  $iterm connect $net
  touch $net
}

foreach name $patch_nets {
  odb::dbNet_create $block $name
}

# Gates from spares, new cells, moved pins
foreach spare $patch_spares {
  lassign $spare name pins
  set inst [inst_of $name]
  $inst setDoNotTouch 0
  foreach {pin net} $pins {
    reconnect $inst $pin $net
  }
}
set added {}
foreach cell $patch_cells {
  lassign $cell name master x y pins
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  foreach pin {VDD VSS} {
    [$inst findITerm $pin] connect [$block findNet $pin]
  }
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus PLACED
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    $iterm connect [net_of $net]
    touch [net_of $net]
  }
  lappend added $name
}
foreach move $patch_moves {
  lassign $move name pin net
  reconnect [inst_of $name] $pin $net
}
foreach name $patch_removed {
  set inst [inst_of $name]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
}

# New registers take the spare flops' names, so that they pair with the RTL by name. One
# behind a clock gate moves to the leaf of a register of that gate. Its scan input then meets
# a later clock than its chain neighbour's, so that net is left to the hold repair too.
foreach flop $patch_flops {
  lassign $flop spare register clock
  set inst [inst_of $spare]
  if {$clock ne ""} {
    reconnect $inst CLK $clock
    touch [[$inst findITerm SI] getNet]
  }
  $inst rename [escaped $register]
}

# An input that the patch reads for the first time gets its port buffer, as the layout gives
# every port one.
foreach port [all_inputs -no_clocks] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  if {$net eq "NULL" || ![dict exists $touched [$net getName]]} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name ${eco_name}_port_buffer -net_name ${eco_name}_port_buffer
  foreach iterm [[[lindex [$net getITerms] 0] getInst] getITerms] {
    touch [$iterm getNet]
  }
}

# Repair on the placement estimate may change only the patch's own cells and nets. The start's
# cells and the nets that the patch did not touch are held by dont_touch meanwhile, because
# the repair otherwise resized thousands of them and buffered the start's own paths. The
# start's cells are also locked until the new ones are legalized, since the repair shifted
# a neighbour of its buffers by a site.
set renamed_flops {}
foreach flop $patch_flops {
  lappend renamed_flops [escaped [lindex $flop 1]]
}
set held {}
set statuses {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[physical $inst] || !([dict exists $before $name] || $name in $renamed_flops)} {
    continue
  }
  lappend statuses $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}

# The estimate ran 11 ps optimistic in hold on the new input cfg_wdata[31], whose flop sits on
# a gated leaf that is late against the port, so the patch's paths get 15 ps more hold
# margin than the flow's.
estimate_parasitics -placement
set cells_before [llength [$block getInsts]]
repair_limits
repair_timing -setup -setup_margin $setup_margin
set cells_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin [expr {$hold_margin + 15}]
puts "repair: [expr {$cells_setup - $cells_before}] cells for slew and setup,\
  [expr {[llength [$block getInsts]] - $cells_setup}] for hold"
foreach object $held {
  $object setDoNotTouch 0
}

# The new cells and their nets
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![physical $inst] && ![dict exists $before $name] && $name ni $renamed_flops} {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}

detailed_placement
foreach {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement -verbose

# Incremental route of the touched nets. Repair can remove a net that the patch touched, so
# each is found again by name.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $eco_build/reports/congestion.rpt
set_thread_count 8
detailed_route -output_drc $eco_build/reports/route_drc.rpt -verbose 1
set_thread_count 4
set antennas [check_antennas -report_file $eco_build/reports/antenna.txt]
if {$antennas} {
  error "$antennas antenna violations, see $eco_build/reports/antenna.txt"
}

filler_placement $fill_cells
global_connect
check_placement -verbose
check_macros
check_supplies
check_threshold_mix

# Cells added, moved, resized and removed against the start, fill and taps aside
set counts [dict create added 0 moved 0 resized 0 removed 0]
set clock_changes 0
set renamed [dict create]
foreach flop $patch_flops {
  dict set renamed [escaped [lindex $flop 1]] [lindex $flop 0]
}
set report [open $eco_build/reports/changes.txt w]
proc change {kind name text} {
  global counts report clock_changes
  dict incr counts $kind
  puts $report "$kind $name $text"
  if {[string match clkbuf_* $name]} {
    incr clock_changes
  }
}
foreach inst [$block getInsts] {
  if {[physical $inst]} {
    continue
  }
  set name [$inst getName]
  set was [expr {[dict exists $renamed $name] ? [dict get $renamed $name] : $name}]
  if {![dict exists $before $was]} {
    change added $name [[$inst getMaster] getName]
    continue
  }
  lassign [dict get $before $was] master x y orient
  dict unset before $was
  if {$master ne [[$inst getMaster] getName]} {
    change resized $name "$master [[$inst getMaster] getName]"
  }
  lassign [$inst getLocation] now_x now_y
  if {$now_x != $x || $now_y != $y || $orient ne [$inst getOrient]} {
    change moved $name "[expr {($now_x - $x) / 1000.0}] [expr {($now_y - $y) / 1000.0}]"
  }
}
foreach name [dict keys $before] {
  change removed $name ""
}
close $report
puts "changes: [dict get $counts added] cells added, [dict get $counts moved] moved,\
  [dict get $counts resized] resized, [dict get $counts removed] removed;\
  [llength $patch_spares] spare gates and [llength $patch_flops] spare flops used"

# Clock tree: the same buffers in the same places, since the new registers are spare flops
# already on its leaves
puts "clock tree: [llength [get_cells -quiet clkbuf_*]] buffers, $clock_cells at the start, $clock_changes changed"
if {[llength [get_cells -quiet clkbuf_*]] != $clock_cells || $clock_changes} {
  error "the clock tree changed"
}

write_db $eco_build/final.odb
write_def $eco_build/final.def
write_verilog -remove_cells $fill_cells $eco_build/final.v

# Parasitics and constraints for the views, and timing at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $eco_build/views
write_spef $eco_build/views/$level.spef
read_spef $eco_build/views/$level.spef
write_sdc $eco_build/views/$level.sdc
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $eco_build/reports/final_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $eco_build/reports/final_hold.txt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $eco_build/reports/final_limits.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
