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
