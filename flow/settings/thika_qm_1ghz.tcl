# thika_qm layout settings at the 1 GHz speed grade: the 900 MHz settings, with the changes below
set design thika_qm
source flow/settings/thika_qm.tcl

# Partitions: the speed grade's, on the 900 MHz outlines and pins
set partition_builds {qm_slice qm_slice_1ghz qm_egress qm_egress_1ghz}

# Pins where the 900 MHz level has them once its scan chains are stitched
set pins_from build/thika_qm/globalplace.def

# Clock tree
# On the global routes the branch to the scheduler's pin registers under the engine came 70 ps
# after the reference register at the fast corner and 26 ps before it at the slow one, so hold
# repair put up to six delay cells on each scheduler input and setup failed by 31 ps (run
# top-1ghz-1). The tree is evened out on the global routes before repair.
set route_clock_repair 1

# Power grid
# At the 1 GHz power (118.6 mW a slice) the top's VSS drop read 1.51% of its 1.5% over slice 1
# with the 900 MHz grid (run ir-top-1ghz-2). M8 is the only layer over the partitions that runs
# east to west, from the bumps' columns to the partitions, and its straps are at the layer's
# widest already, so they are packed at the wide-metal spacing of 1.0 um, every 6.0 um per rail
# against 7.2: VSS then read 1.41% and VDD 0.79% (run ir-grid-3). M7 straps every 2.176 um in
# place of 2.7 cost the router 61 markers and 25 ps of setup (run ir-grid-4), so M7 stays.
set m8_spacing 1.0
set m8_pitch 6.0
# The M9 straps keep their 900 MHz ends (the grid script lengthens them to those), which needs
# the top M8 strap of each net to end below them: with M8 from 3.4 um the last VDD strap ends at
# 458.48 um, under the VDD straps' end of 459.009 um.
set m8_offset 3.4
