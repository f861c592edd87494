# Synthesis of one level: gatesyn tools/synth.tcl LEVEL OUTDIR SOURCES..
lassign $argv level out
set sources [lrange $argv 2 end]
# The module is the level's name, unless DESIGN names another (a speed grade's level).
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : $level}]
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out

set_thread_count 4

# Slow corner, three thresholds; the first file sets the units, the macros' views come last
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty $kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64} {
  read_liberty $kit/$macro.lib
}

# Partitions as black boxes at the top, or as their own views once written
set partitions {}
if {$design eq "thika_qm"} {
  set builds {qm_slice qm_egress}
  if {[info exists ::env(PARTITION_BUILDS)] && $::env(PARTITION_BUILDS) ne ""} {
    set builds $::env(PARTITION_BUILDS)
  }
  foreach partition {qm_slice qm_egress} build $builds {
    set view build/$build/views/$build.SS.lib
    if {[file exists $view] && ![info exists ::env(PARTITIONS_AS_BOXES)]} {
      read_liberty $view
    } else {
      lappend partitions $partition
    }
  }
}

# Cells
# DFFHQx4 has no scan twin, and the scan flops go in by layout.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*_ASAP7_75t_*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Registers pair by name with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

if {$design eq "thika_qm"} {
  set_reset_inputs {rst_n reg_rst_n}
} else {
  set_reset_inputs rst_n
}

set options {}
foreach partition $partitions {
  lappend options -blackbox $partition
}
read_rtl -top $design {*}$options $sources

# The level's functional constraints, or those that SYNTH_CONSTRAINTS names
set constraints constraints/$level/func.sdc
if {[info exists ::env(SYNTH_CONSTRAINTS)] && $::env(SYNTH_CONSTRAINTS) ne ""} {
  set constraints $::env(SYNTH_CONSTRAINTS)
}
read_sdc -read_dir /opt/signoff $constraints

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/$level.v
