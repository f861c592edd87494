# Scan chains stitched by location after global placement
# The flops of each clock are cut into as many bands as that clock has chains, equal in
# count and running away from the scan edge. Each band is threaded in a serpentine of an
# even number of strips, so that its chain starts and ends at the scan edge, where its pins
# are then put. The kit's scan flop has only QN, so every chain inverts from flop to flop.

set block [ord::get_db_block]

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name for a scan chain"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# A pin goes on the free M4 (west) or M5 (south) track nearest to the flop's projection,
# two tracks clear of every other pin on that edge.
proc track_of {along} {
  expr {round(($along - 0.012) / 0.048)}
}
set taken {}
set die [$block getDieArea]
set stitched {}
foreach {clock chains} $scan_chains {
  foreach chain $chains {
    lappend stitched "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in $stitched} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {$scan_side eq "west" && [$box xMin] == [$die xMin]} {
        set track [track_of [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
      } elseif {$scan_side eq "south" && [$box yMin] == [$die yMin]} {
        set track [track_of [expr {([$box xMin] + [$box xMax]) / 2000.0}]]
      } else {
        continue
      }
      lappend taken [expr {$track - 1}] $track [expr {$track + 1}]
    }
  }
}
proc place_scan_pin {name flop} {
  global scan_side taken die
  lassign [[[ord::get_db_block] findInst $flop] getLocation] x y
  set track [track_of [expr {($scan_side eq "west" ? $y : $x) / 1000.0}]]
  while {$track in $taken} {
    incr track
  }
  lappend taken [expr {$track - 1}] $track [expr {$track + 1}]
  set along [expr {0.012 + $track * 0.048}]
  if {$scan_side eq "west"} {
    place_pin -pin_name $name -layer M4 -location [list [expr {[$die xMin] / 1000.0 + 0.048}] $along] -pin_size {0.096 0.024}
  } else {
    place_pin -pin_name $name -layer M5 -location [list $along [expr {[$die yMin] / 1000.0 + 0.048}]] -pin_size {0.024 0.096}
  }
}

# Clock-gate group of a flop: the cell or port that drives its clock pin
proc gate_of {name} {
  set net [[[[ord::get_db_block] findInst $name] findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

# Nearest-flop order. The chain goes from its first flop to the nearest one left, and ends on
# the last flop if one is given. A link between flops of two clock-gate groups sees the skew
# between their gated subtrees, so where scan_gate_penalty is set, a change of group counts
# as that much more distance (um).
proc order_nearest {band first last} {
  set penalty [expr {[info exists ::scan_gate_penalty] ? $::scan_gate_penalty : 0}]
  set left {}
  foreach flop $band {
    lassign $flop name across along
    set entry [list $name $across $along [gate_of $name]]
    if {$name eq $first} {
      set current $entry
    } elseif {$name ne $last} {
      lappend left $entry
    }
  }
  set ordered [list [list $first]]
  while {[llength $left]} {
    lassign $current name across along gate
    set best 0
    set best_cost Inf
    set index 0
    foreach flop $left {
      set cost [expr {abs([lindex $flop 1] - $across) + abs([lindex $flop 2] - $along)}]
      if {[lindex $flop 3] ne $gate} {
        set cost [expr {$cost + $penalty}]
      }
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $index
      }
      incr index
    }
    set current [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend ordered [list [lindex $current 0]]
  }
  if {$last ne ""} {
    lappend ordered [list $last]
  }
  return $ordered
}

# The band's flop nearest to a placed port, by the same coordinates as the band
proc nearest_to_port {band port} {
  global scan_side
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  if {$scan_side eq "west"} {
    lassign [list $x $y] across along
  } else {
    lassign [list $y $x] across along
  }
  set best ""
  set best_distance Inf
  foreach flop $band {
    set distance [expr {abs([lindex $flop 1] - $across) + abs([lindex $flop 2] - $along)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [lindex $flop 0]
    }
  }
  return $best
}

foreach {clock chains} $scan_chains {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      # Across the scan edge first, along it second
      if {$scan_side eq "west"} {
        lappend flops [list [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      } else {
        lappend flops [list [$inst getName] [expr {$y / 1000.0}] [expr {$x / 1000.0}]]
      }
    }
  }
  set flops [lsort -real -index 2 $flops]
  set count [llength $chains]
  set per_chain [expr {int(ceil([llength $flops] / double($count)))}]
  puts "scan $clock: [llength $flops] flops on $count chains of up to $per_chain"

  foreach chain $chains {
    set band [lrange $flops 0 [expr {$per_chain - 1}]]
    set flops [lrange $flops $per_chain end]
    set low [lindex $band 0 2]
    set span [expr {[lindex $band end 2] - $low + 1e-3}]
    set strips [expr {2 * max(1, round($span / 20.0))}]
    set ordered {}
    foreach flop $band {
      set strip [expr {int(([lindex $flop 2] - $low) / $span * $strips)}]
      set key [expr {$strip % 2 ? -[lindex $flop 1] : [lindex $flop 1]}]
      lappend ordered [list [lindex $flop 0] $strip $key]
    }
    set ordered [lsort -integer -index 1 [lsort -real -index 2 $ordered]]
    # A level that keeps another's pins starts and ends each chain at the flops nearest to them.
    if {[info exists pins_from]} {
      set first [nearest_to_port $band "scan_in\[$chain\]"]
      set last [nearest_to_port [lsearch -all -inline -not -exact -index 0 $band $first] "scan_out\[$chain\]"]
      set ordered [order_nearest $band $first $last]
    } elseif {[info exists scan_gate_penalty]} {
      set ordered [order_nearest $band [lindex $ordered 0 0] ""]
    }

    set net [port_net "scan_in\[$chain\]"]
    foreach flop $ordered {
      set inst [$block findInst [lindex $flop 0]]
      set input [$inst findITerm SI]
      $input disconnect
      $input connect $net
      set net [[$inst findITerm QN] getNet]
    }

    # Pins on the scan edge beside the chain's ends, unless the level keeps another's pins
    if {![info exists pins_from]} {
      place_scan_pin "scan_in\[$chain\]" [lindex $ordered 0 0]
      place_scan_pin "scan_out\[$chain\]" [lindex $ordered end 0]
    }

    # The scan output took a tie cell in synthesis, which goes with it
    set output [$block findBTerm "scan_out\[$chain\]"]
    set tied [$output getNet]
    $output disconnect
    $output connect $net
    if {$tied ne "NULL" && [$tied getBTermCount] == 0 && [$tied getITermCount] == 1} {
      set tie [[lindex [$tied getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tied
    }
  }
}
