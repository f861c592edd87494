# Floorplan of the top: L-shaped die around the notch, partitions, rows and taps, pins,
# power grid and scan flops
source flow/common.tcl

read_physical
read_libraries
read_verilog $build/synth/$level.v
link_design $level
read_constraints func

proc size_of {master} {
  set master [[ord::get_db] findMaster $master]
  list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]
}
proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

# Partition origins on the rows and on the M4 and M5 track pitches, so that their pins meet
# the top's tracks
set x_step 0.432
set y_step 2.16
lassign [size_of qm_slice] slice_width slice_height
lassign [size_of qm_egress] egress_width egress_height

set slice_x [snap_up [expr {$core_margin + $channel_west}] $x_step]
set y [snap_up [expr {$core_margin + $channel_south}] $y_step]
foreach slice [lreverse $slice_order] {
  set origin($slice) [list $slice_x $y]
  set y [snap_up [expr {$y + $slice_height + $channel_between_slices}] $y_step]
}
set slice_top [expr {[lindex $origin([lindex $slice_order 0]) 1] + $slice_height}]
set column_right [expr {$slice_x + $slice_width + $channel_east}]
set egress_x [snap_up $column_right $x_step]
set origin($egress) [list $egress_x [snap_up [expr {$core_margin + $channel_south}] $y_step]]

# Die: the slices set the height, and the column, with its east channel, 60% of the width,
# unless the engine needs more
set height [snap_up [expr {$slice_top + $channel_north + $core_margin}] $y_step]
set width [snap_up [expr {max(($column_right + $core_margin) / (1 - $notch_width), \
  $egress_x + $egress_width + $channel_between_slices + $core_margin)}] $x_step]
set notch_x [snap_up [expr {$width * (1 - $notch_width)}] $x_step]
set notch_y [snap_up [expr {$height * (1 - $notch_height)}] $y_step]
if {$egress_height + [lindex $origin($egress) 1] > $notch_y - $core_margin - 20} {
  error "the egress engine leaves under 20 um for the top logic below the notch"
}
puts [format "die %.2f x %.2f um, notch at x %.2f and y %.2f" $width $height $notch_x $notch_y]

set margin $core_margin
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] $margin \
    [expr {$width - $margin}] [expr {$notch_y - $margin}] [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
    [expr {$notch_x - $margin}] [expr {$height - $margin}] $margin [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# Partitions
foreach instance [concat $slice_order $egress] {
  place_macro -macro_name $instance -location $origin($instance) -orientation R0 -exact
  [[ord::get_db_block] findInst $instance] setPlacementStatus FIRM
}

# Rows around the partitions, taps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $partition_halo -halo_width_y $partition_halo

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

# Power grid
source flow/top_power_grid.tcl

# Scan flops
source flow/scan_swap.tcl

save_stage floorplan
