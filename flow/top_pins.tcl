# Pins of the top: the partitions' scan chains level with their own pins, the outer edges and
# the notch

# Scan pins of the partitions' chains, level with the partitions' own: the slices' on the
# west edge, the engine's on the south edge
proc partition_pin {instance pin} {
  set inst [[ord::get_db_block] findInst $instance]
  set box [[[$inst getMaster] findMTerm $pin] getBBox]
  lassign [$inst getLocation] x y
  list [expr {($x + ([$box xMin] + [$box xMax]) / 2) / 1000.0}] [expr {($y + ([$box yMin] + [$box yMax]) / 2) / 1000.0}]
}
set chain 0
foreach instance $slice_order {
  for {set bit 0} {$bit < $slice_chains} {incr bit} {
    foreach direction {in out} {
      lassign [partition_pin $instance "scan_$direction\[$bit\]"] x y
      place_pin -pin_name "scan_$direction\[[expr {$chain + $bit}]\]" -layer M4 -location [list 0.048 $y] -pin_size {0.096 0.024}
    }
  }
  incr chain $slice_chains
}
for {set bit 0} {$bit < 16} {incr bit} {
  foreach direction {in out} {
    lassign [partition_pin $egress "scan_$direction\[$bit\]"] x y
    place_pin -pin_name "scan_$direction\[[expr {$chain + $bit}]\]" -layer M5 -location [list $x 0.048] -pin_size {0.024 0.096}
  }
}

# Pins on the outer edges
set top_chains [concat {*}[lmap {clock chains} $scan_chains {set chains}]]
set west [lmap port [get_ports {ing_* xoff*}] {get_full_name $port}]
foreach bit $top_chains {
  lappend west "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names [lmap port [get_ports reg_*] {get_full_name $port}] -region bottom:0-$register_port_span
set egress_left [lindex $origin($egress) 0]
set_io_pin_constraint -pin_names [lmap port [get_ports deq_*] {get_full_name $port}] \
  -region bottom:$egress_left-[expr {$egress_left + $egress_width}]
set_io_pin_constraint -pin_names [lmap port [get_ports {clk rst_n scan_en test_mode}] {get_full_name $port}] \
  -region bottom:$register_port_span-$egress_left

# Buffer-address pins on the notch's edges, each slice's group in the stretch nearest to it
proc slice_pins {index} {
  set names {}
  foreach group {buf_wr_valid buf_rd_valid} {
    lappend names "$group\[$index\]"
  }
  foreach group {buf_wr_addr buf_rd_addr} {
    for {set bit 0} {$bit < 13} {incr bit} {
      lappend names "$group\[[expr {13 * $index + $bit}]\]"
    }
  }
  return $names
}
# Pins go on every eighth track, just inside the die: M4 tracks lie at 0.012 + k * 0.048 in y,
# M5 tracks at 0.012 + k * 0.048 in x. The router takes the notch for an obstruction, and a
# pin that ends on its edge is both a short and an end-of-line fault there, so these pins
# stop 96 nm short of the notch.
set pitch 0.384
set notch_pin_centre 0.144
proc on_track {value} {
  expr {0.012 + round(($value - 0.012) / 0.048) * 0.048}
}
foreach index $notch_west_slices {
  lassign $origin([lindex $slice_order $index]) x bottom
  set y [on_track [expr {max($bottom, $notch_y) + 2}]]
  foreach name [slice_pins $index] {
    place_pin -pin_name $name -layer M4 -location [list [expr {$notch_x - $notch_pin_centre}] $y] -pin_size {0.096 0.024}
    set y [expr {$y + $pitch}]
  }
}
set x [on_track [expr {$notch_x + 2}]]
foreach index $notch_south_slices {
  foreach name [slice_pins $index] {
    place_pin -pin_name $name -layer M5 -location [list $x [expr {$notch_y - $notch_pin_centre}]] -pin_size {0.024 0.096}
    set x [expr {$x + $pitch}]
  }
  set x [on_track [expr {$x + 8}]]
}
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1]
