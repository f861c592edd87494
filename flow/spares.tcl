# Spare cells for a later revision's metal changes
# Each group is placed at the centre of the cells that its patterns name. Spare flops are
# left free of dont_touch, because the tree builder stops on a dont_touch sink, and they join
# the scan chain that passes nearest to them, so the chains keep their ports.

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [$block findNet scan_en]
set supplies [list VDD [$block findNet VDD] VSS [$block findNet VSS]]

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no spare master $name"
  }
  return $master
}

proc spare_supplies {inst} {
  global supplies
  foreach {pin net} $supplies {
    [$inst findITerm $pin] connect $net
  }
}

# Stitched flops by place, for splicing the spare flops in
set chain_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend chain_flops [list $inst $x $y]
  }
}

# Spares sit in a square of cells a micron apart, and detailed placement takes each to the
# nearest free sites.
proc spare_place {inst centre index count} {
  set columns [expr {int(ceil(sqrt($count)))}]
  set column [expr {$index % $columns - $columns / 2}]
  set row [expr {$index / $columns - $columns / 2}]
  set x [expr {round([lindex $centre 0] + $column * 1000)}]
  set y [expr {round([lindex $centre 1] + $row * 540)}]
  $inst setLocation [expr {$x - $x % 54}] [expr {$y - $y % 270}]
  $inst setPlacementStatus PLACED
}

set spare_total 0
foreach {group patterns flop_count gates} $spare_groups {
  # Centre of the named cells
  set count 0
  set sum_x 0
  set sum_y 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lassign [$inst getLocation] x y
        incr count
        incr sum_x $x
        incr sum_y $y
        break
      }
    }
  }
  if {!$count} {
    error "spare group $group: no cell matches $patterns"
  }
  set centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]

  set cells $flop_count
  set inputs $flop_count
  foreach {master number} $gates {
    incr cells $number
    foreach mterm [[spare_master $master] getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr inputs $number
      }
    }
  }
  set ties [expr {int(ceil($inputs / double($spare_tie_fanout)))}]
  set cells [expr {$cells + $ties}]
  set index 0

  # Tie cells, each holding the inputs of the next few spares
  set tie_nets {}
  for {set i 0} {$i < $ties} {incr i} {
    set tie [odb::dbInst_create $block [spare_master $spare_tie] spare_${group}_tie_$i]
    spare_supplies $tie
    set net [odb::dbNet_create $block spare_${group}_low_$i]
    [$tie findITerm L] connect $net
    lappend tie_nets $net
    set_dont_touch [$tie getName]
    spare_place $tie $centre $index $cells
    incr index
  }
  set tied 0

  # Flops on the free-running clock, spliced into the nearest chain after its nearest flop
  set nearest {}
  foreach flop $chain_flops {
    lassign $flop inst x y
    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
      set nearest [list $inst $distance]
    }
  }
  set link [[[lindex $nearest 0] findITerm QN] getNet]
  set onward_pins {}
  foreach iterm [$link getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend onward_pins $iterm
    }
  }
  set onward_ports [$link getBTerms]
  for {set i 0} {$i < $flop_count} {incr i} {
    set flop [odb::dbInst_create $block [spare_master $spare_flop] spare_${group}_flop_$i]
    spare_supplies $flop
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm D] connect [lindex $tie_nets [expr {$tied / $spare_tie_fanout}]]
    incr tied
    [$flop findITerm SI] connect $link
    set link [odb::dbNet_create $block spare_${group}_scan_$i]
    [$flop findITerm QN] connect $link
    spare_place $flop $centre $index $cells
    incr index
  }
  foreach iterm $onward_pins {
    $iterm disconnect
    $iterm connect $link
  }
  foreach bterm $onward_ports {
    $bterm disconnect
    $bterm connect $link
  }

  # Gates with every input tied low
  foreach {master number} $gates {
    for {set i 0} {$i < $number} {incr i} {
      set gate [odb::dbInst_create $block [spare_master $master] spare_${group}_${master}_$i]
      spare_supplies $gate
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [lindex $tie_nets [expr {$tied / $spare_tie_fanout}]]
          incr tied
        }
      }
      set_dont_touch [$gate getName]
      spare_place $gate $centre $index $cells
      incr index
    }
  }

  puts [format "spares %s: %d flops after %s, %d gates, %d ties at (%.1f, %.1f)" $group $flop_count \
    [[lindex $nearest 0] getName] [expr {$cells - $flop_count - $ties}] $ties \
    [expr {[lindex $centre 0] / 1000.0}] [expr {[lindex $centre 1] / 1000.0}]]
  incr spare_total $cells
}
puts "spares: $spare_total cells"
