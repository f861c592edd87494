# Setup shared by the layout stages

set level $::env(LEVEL)
set build build/$level
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64}
# The design is the level's module, unless its settings name another (a speed grade's level)
set design $level
source flow/settings/$level.tcl

# Build folder of a partition, by its module: the module's name, unless the settings map it
# to a speed grade's level
proc partition_build {partition} {
  if {[info exists ::partition_builds] && [dict exists $::partition_builds $partition]} {
    return [dict get $::partition_builds $partition]
  }
  return $partition
}

# Runs repeat exactly only at a fixed thread count.
set_thread_count 4

# The SRAMs have a typical view only, which serves every corner. With a scene named, the
# libraries are read for that scene alone.
proc read_libraries {{corner SS} {scene {}}} {
  global platform macros
  set options [expr {$scene eq "" ? {} : [list -corner $scene]}]
  # Files by release, since the kit ships the fast RVT SIMPLE library twice.
  foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty {*}$options $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
    }
    read_liberty {*}$options $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro $macros {
    read_liberty {*}$options $platform/lib/NLDM/$macro.lib
  }
  if {[info exists ::partitions]} {
    foreach partition $::partitions {
      set folder [partition_build $partition]
      read_liberty {*}$options build/$folder/views/$folder.$corner.lib
    }
  }
}

proc read_physical {} {
  global platform macros
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
  if {[info exists ::partitions]} {
    foreach partition $::partitions {
      set folder [partition_build $partition]
      read_lef build/$folder/views/$folder.lef
    }
  }
}

# Any query in the constraints that matches nothing stops the stage. The timer only warns of
# such a query (STA-0366 for a port), so its warnings are caught as the file is read.
proc read_constraints {mode} {
  global level
  tee -variable text [list read_sdc constraints/$level/$mode.sdc]
  set unmatched [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].* not found\.$} $text]
  if {[llength $unmatched]} {
    error "constraints/$level/$mode.sdc names what does not exist: [lindex $unmatched 0]"
  }
}

# Every timing endpoint must be constrained. The timer also lists a partition's reset pin,
# which has no check of its own in the partition's model but ends a set_max_delay; such an
# endpoint passes when the bound gives it a slack.
proc check_constraints {} {
  global build
  set report $build/reports/check_setup.txt
  check_setup -verbose -unconstrained_endpoints -no_clock -loops > $report
  set channel [open $report]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  set gaps {}
  foreach line $lines {
    set pin [string trim $line]
    if {$pin eq "" || [string match "Warning:*unconstrained endpoints*" $pin] || [regexp {^\[(WARNING|INFO) } $pin]} {
      continue
    }
    # An input that nothing reads is listed too, though it has no path to constrain.
    set port [[ord::get_db_block] findBTerm $pin]
    if {$port ne "NULL" && [$port getIoType] eq "INPUT" && ([$port getNet] eq "NULL" || ![llength [[$port getNet] getITerms]])} {
      continue
    }
    set bounded 0
    if {![string match "Warning:*" $pin] && [llength [get_pins -quiet $pin]]} {
      tee -quiet -variable text [list report_checks -to [get_pins $pin] -path_delay max -format end]
      set bounded [regexp {path delay.*\((MET|VIOLATED)\)} $text]
    }
    if {!$bounded} {
      lappend gaps $line
    }
  }
  if {[llength $gaps]} {
    puts [join $gaps "\n"]
    error "constraint gaps, see $report"
  }
}

# Slew, capacitance and fanout repair with the test pins free. The functional constraints
# hold them constant, which hides the slews of their buffer trees from repair, while the
# sign-off judges those slews all the same.
proc repair_limits {} {
  global constant_inputs limit_margin
  unset_case_analysis [get_ports $constant_inputs]
  repair_design -slew_margin $limit_margin -cap_margin $limit_margin
  read_constraints func
}

proc set_wire_values {} {
  global platform
  source $platform/setRC.tcl
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
  write_def $build/$stage.def
}

# Settings of sizing, buffering and rebuilding that a level gives, for every stage after the
# floorplan
proc set_optimization {} {
  if {[info exists ::optimization]} {
    set_opt_config {*}$::optimization
  }
}

proc load_stage {stage {corner SS}} {
  global build
  read_libraries $corner
  read_db $build/$stage.odb
  read_constraints func
  set_wire_values
  set_optimization
}

# Slow and fast corners in one session, for repairs that must hold setup and hold at once
proc load_corners {stage} {
  global build
  define_corners SS FF
  foreach corner {SS FF} {
    read_libraries $corner $corner
  }
  read_db $build/$stage.odb
  read_constraints func
  set_wire_values
  set_optimization
}

file mkdir $build/reports
