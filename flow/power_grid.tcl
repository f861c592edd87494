# Power grid: rails on M1 and M2, straps on M5 and M6, supply pins on the top strap layer

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 stops at the core edge. Drawn out to the die edge, it ends beside the M5 pins on the
# north and south edges, and the router cannot clear the line-end spacing there.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.5 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs
# Their supply pins are M4 bars. The core's M5 straps cross a macro only once or twice, which
# left a drop of 1.7% at the macros, so each gets M5 straps of its own at a quarter of the
# M6 pitch, tied to its bars and to the core's M6 straps above.
if {$macro_rows ne ""} {
  define_pdn_grid -name sram -macro -voltage_domains CORE -cells {fakeregfile_.* fakeram_.*}
  add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$strap_pitch / 4}] \
    -offset [expr {$strap_pitch / 8}]
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
}

pdngen
