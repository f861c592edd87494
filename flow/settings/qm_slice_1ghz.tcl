# qm_slice layout settings at the 1 GHz speed grade: the 900 MHz settings, with the changes below
set design qm_slice
source flow/settings/qm_slice.tcl

# Floorplan
# The 900 MHz outline, so that the speed grade takes the same place in the chip
set core_sites 3280
set core_rows 381

# Pins where the 900 MHz level has them once its scan chains are stitched
set pins_from build/qm_slice/globalplace.def
