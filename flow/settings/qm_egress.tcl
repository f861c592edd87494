# qm_egress layout settings

# Floorplan
# The core holds the synthesized cells, the scan flops' extra width and this share for
# repair, the clock tree and taps at 50% utilization. The routed engine carried 9% more than
# its synthesized cells and scan flops.
set utilization 0.50
set repair_margin 0.09
# Core height over width. The engine stands in the east arm against the south edge, under
# the notch. A square core, with the scheduler's edge 14% longer, overflowed more at global
# route (7,794 tracks at the first routes, against 5,158) and kept 20 ps less setup slack.
set aspect_ratio 1.3
set core_margin 1.08
set tap_distance 24
set macro_groups {}
set macro_rows {}
set macro_halo 0
set macro_channel 0

# Scan
# Flops of the two-flop synchronizers stay plain.
set scan_exclude {*.stage1* *.stage2*}
set scan_chain_length 600
# Chains by clock, by the index of their scan_in and scan_out bits, with their pins on one edge
set scan_side south
set scan_chains {clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}}

# Pins by edge
# The scheduler's pins are on the die's south edge, under the engine. The crossbar leaves
# westward for the slices' column, and the register bus and test pins come from the top
# logic above.
set pin_layers {M4 M5}
set pins_west {enq_* avail_* rsp_* rel_*}
set pins_east {}
set pins_north {clk rst_n scan_en test_mode cfg_*}
set pins_south {deq_* scan_in* scan_out*}

# Power grid
set supply_pin_layer M6
set strap_pitch 5.4
set m5_strap_pitch 5.4

# Global placement
# Just above the utilization, so that the cells spread over the whole core. At 0.55 they
# gathered in the middle, leaving the north corners empty and the middle more congested.
set placement_density 0.52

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

# Routing
set routing_layers M2-M6
# Share of each layer's tracks held back from global routing, as the platform's default
set layer_adjustment 0.25
# Rows take the threshold of their cells, so every threshold needs its own fill.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
