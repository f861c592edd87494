# qm_slice layout settings

# Floorplan
# The core holds the synthesized cells, the scan flops' extra width and this share for
# repair and the clock tree at 50% utilization, macros included.
set utilization 0.50
set repair_margin 0.15
# Core height over width. The slice spans the width of the die's west column.
set aspect_ratio 0.58
set core_margin 1.08
set macro_halo 2.0
# Narrowest channel between macro units, for the pins' escape and their hold buffers
set macro_channel 12
set tap_distance 24

# Scan
# Flops of the two-flop synchronizers stay plain.
set scan_exclude {*.stage1* *.stage2*}
set scan_chain_length 600
# Chains by clock, by the index of their scan_in and scan_out bits, with their pins on one edge
set scan_side west
set scan_chains {clk {0 1 2 3 4 5 6 7 8 9}}

# Macros by query: master and instance pattern, in the order in which they are placed
set macro_groups {
  admissions {fakeregfile_64x64  u_arrival.*admissions*}
  releases_a {fakeregfile_64x64  u_arrival.*releases_a*}
  releases_b {fakeregfile_64x64  u_arrival.*releases_b*}
  free_list  {fakeram_256x64     u_link.*}
  links      {fakeregfile_128x64 u_link.*}
  heads      {fakeregfile_64x64  u_link.*heads*}
  tails      {fakeregfile_64x64  u_link.*tails*}
}

# Macro rows along the north and south core edges, west to east. A pair is mirrored back
# to back, so that its pins face the channels on either side.
set macro_rows {
  north {{admissions:0 releases_a:0} {tails:0 links:0} {links:1 links:2} {links:3 heads:0}}
  south {{releases_b:0} {free_list:0 free_list:1} {links:4 links:5} {links:6 links:7}}
}

# Pins by edge
# Descriptors come from the die's west edge and the XOFF bits go back there. The packet
# buffer, the crossbar, the pool accountant and the register bus are all reached through
# the column's east channel.
set pin_layers {M4 M5}
set pins_west {ing_* xoff* scan_in* scan_out*}
set pins_east {clk rst_n scan_en test_mode slice_id* buf_* pool_* enq_* avail_* rsp_* rel_* cfg_*}
set pins_north {}
set pins_south {}

# Power grid
set supply_pin_layer M6
set strap_pitch 5.4
# M5 at half the M6 pitch, since the thin M2 rails between the straps took most of the drop
# that was left once the SRAMs had straps of their own
set m5_strap_pitch 2.7

# Global placement
set placement_density 0.55

# Spares
# Groups by name: the cells that they are placed next to, the scan flop count, and gates by
# master and count. Revision B0 takes its lossless-drop flag and port-priority from the counter
# loop's flops and its read and clear logic from the gates of both groups.
set spare_flop SDFHx1_ASAP7_75t_R
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_fanout 12
set spare_groups {
  counter_loop {u_arrival.xoff* u_arrival.decision_*} 8 {
    INVx1_ASAP7_75t_R 4 NAND2xp5_ASAP7_75t_R 4 NOR2xp33_ASAP7_75t_R 4 AND2x2_ASAP7_75t_R 2
    OR2x2_ASAP7_75t_R 2 AOI21xp5_ASAP7_75t_R 2 OAI21xp5_ASAP7_75t_R 2 AOI22xp5_ASAP7_75t_R 4
    OAI22xp5_ASAP7_75t_R 4 AO21x1_ASAP7_75t_R 2 NAND3xp33_ASAP7_75t_R 2 NOR3xp33_ASAP7_75t_R 2
    XOR2xp5_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 1
  }
  register_read {u_arrival.u_registers.cfg_rdata*} 4 {
    INVx1_ASAP7_75t_R 4 NAND2xp5_ASAP7_75t_R 4 NOR2xp33_ASAP7_75t_R 4 AND2x2_ASAP7_75t_R 2
    OR2x2_ASAP7_75t_R 2 AOI21xp5_ASAP7_75t_R 2 OAI21xp5_ASAP7_75t_R 2 AOI22xp5_ASAP7_75t_R 4
    OAI22xp5_ASAP7_75t_R 4 AO21x1_ASAP7_75t_R 4 NAND3xp33_ASAP7_75t_R 2 NOR3xp33_ASAP7_75t_R 2
    NAND4xp25_ASAP7_75t_R 1 NOR4xp25_ASAP7_75t_R 1
  }
}

# Clock tree
# LVT buffers throughout. The skew bound keeps the tree builder from spending skew on timing.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set clock_max_slew 60
set clock_cluster_size 24

# Repair after the tree, in ps. The hold margin covers the few ps by which hold inside a
# partition reads worse in flat timing than alone.
set setup_margin 20
set hold_margin 10
# Share of each slew and capacitance limit kept in hand, in percent, since extraction after
# routing reads slews up to about 1% above the estimates
set limit_margin 10
# Inputs that the functional constraints hold constant
set constant_inputs {scan_en test_mode}

# SRAM clocks
# The SRAM clock pins are aimed about this much ahead of the flops around them, which covers
# their 50 ps input hold and gives the read path the same time. Their own tree keeps sharp
# edges and leaves skew between macros free.
set sram_clock_advance 50
set sram_clock_max_skew 200
set sram_clock_max_slew 40

# Routing
set routing_layers M2-M6
# Share of each layer's tracks held back from global routing, as the platform's default
set layer_adjustment 0.25
# Rows take the threshold of their cells, so every threshold needs its own fill.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
