# Worst setup slack of each class of path, in a session whose design is timed
#
# Classes by the start or end pin's name, the first that matches. A flat session names the
# partition in the pin's path too. The classes are those of the speed grade's plan in the
# specification.
set path_classes {
  sram_read        {{*u_macro/*} {}}
  sram_write       {{} {*u_macro/*}}
  clock_gate       {{} {*u_icg/*}}
  count_update     {{} {*u_count.*count_q* *u_count.nonempty*}}
  pin_register     {{*u_pin_*} {*u_pin_*}}
}

# Before the patterns: a path between two clocks is a crossing, one from or to a port of the
# session's design a port path. After them, one between two levels of a flat session is a
# partition port path, and the rest is logic.
proc path_class {start end start_clock end_clock} {
  global path_classes
  if {[string match *rst_n $start]} {
    return reset
  }
  if {$start_clock ne $end_clock} {
    return crossing
  }
  if {![string match */* $start] || ![string match */* $end]} {
    return port
  }
  foreach {name patterns} $path_classes {
    lassign $patterns from to
    foreach pattern $from {
      if {[string match $pattern $start]} {
        return $name
      }
    }
    foreach pattern $to {
      if {[string match $pattern $end]} {
        return $name
      }
    }
  }
  if {[level_of $start] ne [level_of $end]} {
    return partition_port
  }
  return logic
}

# Partition of a flat pin name, or the top
proc level_of {pin} {
  if {[regexp {^(u_slice\d|u_egress)/} $pin -> instance]} {
    return $instance
  }
  return top
}

# A reset path starts at a port without a clock.
proc clock_name {clock} {
  expr {$clock eq "" ? "" : [get_name $clock]}
}

proc report_path_classes {{count 20000}} {
  set worst [dict create]
  set seen [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set start_clock [clock_name [get_property $path startpoint_clock]]
    set end_clock [clock_name [get_property $path endpoint_clock]]
    set class [path_class $start $end $start_clock $end_clock]
    dict incr seen $class
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
      dict set worst $class [list $slack $start $end]
    }
  }
  foreach class [lsort [dict keys $worst]] {
    lassign [dict get $worst $class] slack start end
    puts [format "path class %s: %.1f ps, %d endpoints, from %s to %s" $class $slack [dict get $seen $class] $start $end]
  }
}
