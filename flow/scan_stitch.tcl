# Scan chains stitched by location after global placement
# The flops of each clock are cut into as many horizontal bands as that clock has chains,
# equal in count, and each band is threaded in a serpentine of 10 um strips. The kit's scan
# flop has only QN, so every chain inverts from flop to flop.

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

foreach {clock chains} $scan_chains {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
  }
  set flops [lsort -real -index 2 $flops]
  set count [llength $chains]
  set per_chain [expr {int(ceil([llength $flops] / double($count)))}]
  puts "scan $clock: [llength $flops] flops on $count chains of up to $per_chain"

  foreach chain $chains {
    set band [lrange $flops 0 [expr {$per_chain - 1}]]
    set flops [lrange $flops $per_chain end]
    set bottom [lindex $band 0 2]
    set ordered {}
    foreach flop $band {
      set strip [expr {int(([lindex $flop 2] - $bottom) / 10.0)}]
      set key [expr {$strip % 2 ? -[lindex $flop 1] : [lindex $flop 1]}]
      lappend ordered [list [lindex $flop 0] $strip $key]
    }
    set ordered [lsort -integer -index 1 [lsort -real -index 2 $ordered]]

    set net [port_net "scan_in\[$chain\]"]
    foreach flop $ordered {
      set inst [$block findInst [lindex $flop 0]]
      set input [$inst findITerm SI]
      $input disconnect
      $input connect $net
      set net [[$inst findITerm QN] getNet]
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
