# Clock arrival at the registers, SRAMs and partitions of one routed level, at one corner
source flow/common.tcl

set corner $::env(CORNER)
set ::clock_tree_built 1
load_stage final $corner
read_spef $build/views/$level.spef
set block [ord::get_db_block]

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc pin_place {pin} {
  lassign [[[ord::get_db_block] findITerm [get_full_name $pin]] getAvgXY] found x y
  list [expr {$x / 1000.0}] [expr {$y / 1000.0}]
}

# Clock pins of the SRAMs and of the partitions, by instance
set macro_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $macros} {
    set kind sram
  } elseif {[info exists partitions] && $master in $partitions} {
    set kind partition
  } else {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter {is_clock==1}] {
    lappend macro_pins $kind $master $pin
  }
}

# The header names the module. check_clocks.py knows a level by its module, which a speed
# grade's level keeps.
puts "clock figures $design $corner"
foreach clock [all_clocks] {
  set name [get_name $clock]

  # Registers: late arrival at each clock pin, with the derates of the constraints
  set registers {}
  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
    if {[[[[$block findITerm [get_full_name $pin]] getInst] getMaster] isBlock]} {
      continue
    }
    lappend registers [list {*}[pin_place $pin] [get_property $pin arrival_max_rise]]
  }
  if {![llength $registers]} {
    continue
  }
  set arrivals [lmap register $registers {lindex $register 2}]
  puts [format "registers %s %d min %.1f mean %.1f max %.1f" $name [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [mean $arrivals] [tcl::mathfunc::max {*}$arrivals]]

  # An SRAM against the registers within 30 um of its clock pin, a partition's pin alone
  foreach {kind master pin} $macro_pins {
    set clocks [get_property $pin clocks]
    if {![llength $clocks] || $name ni [lmap item $clocks {get_name $item}]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$kind eq "partition"} {
      puts [format "partition %s %s %s %.1f" $name [get_full_name $pin] $master $arrival]
      continue
    }
    lassign [pin_place $pin] x y
    set near {}
    foreach register $registers {
      lassign $register register_x register_y register_arrival
      if {abs($register_x - $x) + abs($register_y - $y) < 30.0} {
        lappend near $register_arrival
      }
    }
    if {![llength $near]} {
      set near $arrivals
    }
    puts [format "sram %s %s %.1f around %.1f %d" $name [get_full_name $pin] $arrival [mean $near] [llength $near]]
  }
}
puts "end of clock figures"
