# Flat timing across the levels: the routed netlists and parasitics of the top and of every
# partition instance, with the top's constraints, in one mode and at one corner a session

proc environment {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set mode $::env(MODE)
set corner $::env(CORNER)
set constraints [environment CONSTRAINTS constraints/thika_qm]
set out [environment FLAT_OUT build/thika_qm/flat]
set platform $::env(FLOW_HOME)/platforms/asap7
set instances {qm_slice {u_slice0 u_slice1 u_slice2 u_slice3} qm_egress {u_egress}}

# Build folder and view file name of each level. Revision B0 swaps in the slice of its ECO
# build, whose views keep the module's name. A speed grade's levels have folders of their own,
# with views named after the folder.
set folders [dict create \
  thika_qm [environment TOP_BUILD build/thika_qm] \
  qm_slice [environment SLICE_BUILD build/qm_slice] \
  qm_egress [environment EGRESS_BUILD build/qm_egress]]
set views [dict create \
  thika_qm [environment TOP_VIEW thika_qm] \
  qm_slice [environment SLICE_VIEW qm_slice] \
  qm_egress [environment EGRESS_VIEW qm_egress]]
set spef {}
dict for {level folder} $folders {
  dict set spef $level $folder/views/[dict get $views $level].spef
}

# Inputs
set netlists [list [dict get $folders thika_qm]/final.v]
set parasitics [list [dict get $spef thika_qm]]
foreach {partition copies} $instances {
  lappend netlists [dict get $folders $partition]/final.v
  lappend parasitics [dict get $spef $partition]
}
foreach file [concat $netlists $parasitics [list $constraints/$mode.sdc]] {
  if {![file exists $file]} {
    error "flat timing needs $file"
  }
}
file mkdir $out

# Cells and SRAMs of the corner. The partitions are read as netlists, so their views stay out.
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
set sram_cells {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64}
foreach macro $sram_cells {
  read_liberty $platform/lib/NLDM/$macro.lib
}

foreach netlist [lreverse $netlists] {
  read_verilog $netlist
}
link_design thika_qm

# Constraints, then parasitics, so that the loads of the constraints are timed with the wires
set ::clock_tree_built 1
read_sdc $constraints/$mode.sdc
# The top's constraints name no SRAM. The partitions' own derate on the typical-only SRAM views
# is repeated here.
set srams [get_lib_cells [lmap macro $sram_cells {format */%s $macro}]]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

read_spef [lindex $parasitics 0]
foreach {partition copies} $instances {
  foreach copy $copies {
    read_spef -path $copy [dict get $spef $partition]
  }
}

# Clock arrival at the registers of each level
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}
set arrivals {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set level [expr {[regexp {^(u_slice[0-9]|u_egress)/} $name -> copy] ? $copy : "top"}]
  dict lappend arrivals $level [get_property $pin arrival_max_rise]
}
dict for {level values} $arrivals {
  puts [format "clock at %s: %d registers, mean %.1f ps, %.1f to %.1f ps" $level [llength $values] [mean $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Setup and hold
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/$mode.$corner.setup.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $out/$mode.$corner.hold.txt
report_check_types -violators -max_slew -max_capacitance > $out/$mode.$corner.limits.txt
set setup [worst_slack -max]
set hold [worst_slack -min]
report_tns -digits 1
puts [format "flat timing %s %s: setup %+.1f ps, hold %+.1f ps" $mode $corner $setup $hold]

# Worst setup slack of each class of path, at the slow corner of the functional mode
if {$mode eq "func" && $corner eq "SS"} {
  source flow/path_classes.tcl
  report_path_classes
}
if {$setup < 0 || $hold < 0} {
  error "flat timing fails in $mode at $corner, see $out/$mode.$corner.setup.txt and .hold.txt"
}
