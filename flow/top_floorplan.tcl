# Floorplan of the top: L-shaped die around the notch, partitions, rows and taps, pins,
# power grid and scan flops
source flow/common.tcl

read_physical
read_libraries
read_verilog $build/synth/$level.v
link_design $design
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

# Pins
if {[info exists pins_from]} {
  source flow/pins.tcl
} else {
  source flow/top_pins.tcl
}

# Power grid
source flow/top_power_grid.tcl

# Scan flops
source flow/scan_swap.tcl

save_stage floorplan
