# Floorplan: outline, macros, rows and taps, power grid, pins and scan flops
source flow/common.tcl

read_physical
read_libraries
read_verilog $build/synth/$level.v
link_design $design
read_constraints func

# Outline
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match DFF?QNx* [$master getName]]} {
    incr plain_flops
  }
}
# The scan flop is five sites wider than the plain one.
set scan_area [expr {$plain_flops * 5 * 0.054 * 0.27}]
set core_area [expr {($cell_area * (1 + $repair_margin) + $scan_area + $macro_area) / $utilization}]
set sites [expr {int(ceil(sqrt($core_area / $aspect_ratio) / 0.054))}]
set rows [expr {int(ceil($core_area / ($sites * 0.054) / 0.27))}]
# A level that keeps another's outline gives its sites and rows.
if {[info exists core_sites]} {
  set sites $core_sites
  set rows $core_rows
}
set core_width [expr {$sites * 0.054}]
set core_height [expr {$rows * 0.27}]
puts [format "outline: cells %.1f um2, scan %.1f um2, macros %.1f um2, core %.2f x %.2f um" \
  $cell_area $scan_area $macro_area $core_width $core_height]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Macros
source flow/macros.tcl

# Rows around the macros, taps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
source flow/pins.tcl

# Power grid
source flow/power_grid.tcl

# Scan flops
source flow/scan_swap.tcl

save_stage floorplan
