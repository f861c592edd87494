# Power grid of the top: rails and M5/M6 straps for the top's own cells, an M7 grid over the
# partitions that picks up their M6 supply pins, and the M8/M9 mesh fed from the bumps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.5
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_width -pitch $m7_strap_pitch -offset 2.0
# M8 is the only layer over the partitions that runs east to west, so it carries the current
# from the bumps' columns across to the partitions. A level may pack its straps closer than
# M9's (m8_spacing, m8_pitch); the straps keep the mesh width, which is M8's widest.
set m8_spacing [expr {[info exists m8_spacing] ? $m8_spacing : $mesh_spacing}]
set m8_pitch [expr {[info exists m8_pitch] ? $m8_pitch : $mesh_pitch}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $m8_spacing -pitch $m8_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's deck wants wider cut spacing above M6 than the default via arrays give.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 supply pins meet the M7 straps that cross them
define_pdn_grid -name partitions -macro -voltage_domains CORE -cells {qm_slice qm_egress}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen
