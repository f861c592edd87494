# qm_egress layout settings at the 1 GHz speed grade: the 900 MHz settings, with the changes below
set design qm_egress
source flow/settings/qm_egress.tcl

# Floorplan
# The 900 MHz outline, so that the speed grade takes the same place in the chip
set core_sites 2059
set core_rows 536

# Pins where the 900 MHz level has them once its scan chains are stitched
set pins_from build/qm_egress/globalplace.def

# Repair
# The kept outline leaves the engine about 1% more area than at 900 MHz. On the global routes
# the repair sizes only the cells of failing paths: resizing them all swapped 9,500 cells to a
# lower threshold and 2,700 to a larger size, whose faster paths then took 874 hold buffers.
set route_setup_options {-few_cells}

# Scan
# Half of the chains' links joined two clock-gate groups when stitched by location alone, and
# the gated subtrees stood up to 24 ps apart, so 1,258 of the 1,445 hold buffers at the tree
# went to scan inputs (run egress-1ghz-5). The chains keep to a group while a flop of it lies
# within 10 um more than the nearest other.
set scan_gate_penalty 10
