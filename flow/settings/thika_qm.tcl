# thika_qm layout settings

# Partitions, read as their placed abstracts and timing views
set partitions {qm_slice qm_egress}

# Floorplan
# The die is an L around the packet buffer's notch at the north-east corner, which takes
# 40% of the width and 45% of the height. The four slices stand in the west column, slice 0
# to the north, and the egress engine in the east arm against the south edge. The channels
# hold the pin flops and the crossbar: a west one for the descriptor and XOFF flops, an east
# one along the column for the crossbar and the buffer-address flops, and a south one for the
# scheduler's flops and the register port.
set notch_width 0.40
set notch_height 0.45
set core_margin 1.08
set channel_west 10.8
set channel_east 10.8
set channel_south 10.8
set channel_north 2.16
set channel_between_slices 5.4
set slice_order {u_slice0 u_slice1 u_slice2 u_slice3}
set egress u_egress
set partition_halo 1.08
set tap_distance 24
set macro_halo 1.08
set macro_channel 0

# Scan
# Flops of the two-flop synchronizers stay plain.
set scan_exclude {*.stage1* *.stage2*}
set scan_chain_length 600
# Chains by clock, by the index of their scan_in and scan_out bits, with their pins on one edge
set scan_side west
set scan_chains {clk {56 57 58 59} reg_clk {60}}
# Chains of each slice, ahead of the engine's at the top's scan ports
set slice_chains 10

# Pins by edge. The buffer addresses go to the notch's two edges, the others to the outer edges.
set pin_layers {M4 M5}
# The scan pins of the slices' chains are on the west edge beside each slice, those of the
# engine's chains (40 to 55) on the south edge under it, and the top's own at their chains' ends.
set pins_west {ing_* xoff* scan_in* scan_out*}
set pins_east {}
set pins_north {}
set pins_south [concat {deq_* reg_* clk rst_n reg_clk reg_rst_n scan_en test_mode} \
  [lmap bit {40 41 42 43 44 45 46 47 48 49 50 51 52 53 54 55} {format scan_in\[%d\] $bit}] \
  [lmap bit {40 41 42 43 44 45 46 47 48 49 50 51 52 53 54 55} {format scan_out\[%d\] $bit}]]
set pins_notch {buf_*}
# Slices 0 and 1 face the notch's west edge, slices 2 and 3 reach its south edge.
set notch_west_slices {0 1}
set notch_south_slices {2 3}
# The register port sits at the south-west corner, the scheduler's pins under the engine.
set register_port_span 60

# Power grid
set supply_pin_layer M9
set strap_pitch 5.4
# M7 straps cross the partitions and pick up their M6 pins, every 2.7 um since the top routes
# only a few signals over the partitions. The M8 and M9 mesh under the bumps carries the whole
# current, at 2 um, the widest that the kit allows on them, and as close as the spacing allows.
# With M7 every 5.4 um and the mesh every 10.8 um, the slices read 13 mV of drop on VSS.
set m7_strap_width 0.544
set m7_strap_pitch 2.7
set mesh_width 2.0
set mesh_spacing 1.6
set mesh_pitch 7.2

# Global placement
set placement_density 0.45

# Routing
set routing_layers M2-M7

# Clock tree
# LVT buffers, as in the partitions. The tree's wires are estimated on M5.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 30
set clock_max_slew 60
set clock_cluster_size 24

# Repair after the tree, in ps, and the share of each slew and capacitance limit kept in
# hand, in percent
set setup_margin 20
set hold_margin 10
set limit_margin 10

# Routing
# Share of each layer's tracks held back from global routing, as the platform's default
set layer_adjustment 0.25
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
