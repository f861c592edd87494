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
set m8_offset [expr {[info exists m8_offset] ? $m8_offset : 4.0}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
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

# A level that keeps another's pins keeps its M9 supply straps as they are there. The grid
# generator ends each M9 strap at the last M8 strap of its net, so where M8 differs the ends
# would move: each M9 strap and its pin shape take the ends of the strap at the same place in
# the DEF of pins_from.
if {[info exists pins_from]} {
  set block [ord::get_db_block]
  set m9 [[ord::get_db_tech] findLayer M9]
  set reference [dict create]
  set channel [open $pins_from]
  set section 0
  set net ""
  while {[gets $channel line] >= 0} {
    if {[string match "SPECIALNETS*" $line]} { set section 1; continue }
    if {[string match "END SPECIALNETS*" $line]} { break }
    if {!$section} { continue }
    regexp {^\s*- (\S+)} $line -> net
    if {[regexp {(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)} $line -> width x1 y1 x2 y2]} {
      if {$x2 eq "*"} { set x2 $x1 }
      if {$x1 == $x2} {
        dict set reference $net [expr {$x1 - $width / 2}] [list [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]]
      }
    }
  }
  close $channel
  set moved 0
  set moved_pins 0
  foreach name {VDD VSS} {
    if {![dict exists $reference $name]} {
      error "$pins_from has no M9 straps of $name"
    }
    set net [$block findNet $name]
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box getTechLayer] ne $m9 || [$box isVia]} { continue }
        set x [$box xMin]
        if {![dict exists $reference $name $x]} {
          error "M9 strap of $name at x [expr {$x / 1000.0}] um is not in $pins_from"
        }
        lassign [dict get $reference $name $x] low high
        if {[$box yMin] != $low || [$box yMax] != $high} {
          # Only a longer strap is safe: a shorter one could leave a via to M8 outside it.
          if {$low > [$box yMin] || $high < [$box yMax]} {
            error "M9 strap of $name at x [expr {$x / 1000.0}] um reaches [expr {[$box yMin] / 1000.0}] to [expr {[$box yMax] / 1000.0}] um, beyond its ends in $pins_from; move M8 (m8_offset)"
          }
          set x2 [$box xMax]
          set shape [$box getWireShapeType]
          odb::dbSBox_destroy $box
          odb::dbSBox_create $wire $m9 $x $low $x2 $high $shape
          incr moved
        }
      }
    }
    # The pins: each pin that holds a moved strap is made again with the reference's ends
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set boxes {}
        set changed 0
        foreach box [$bpin getBoxes] {
          set coordinates [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          if {[$box getTechLayer] eq $m9 && [dict exists $reference $name [$box xMin]]} {
            lassign [dict get $reference $name [$box xMin]] low high
            if {[$box yMin] != $low || [$box yMax] != $high} {
              set coordinates [list [$box xMin] $low [$box xMax] $high]
              set changed 1
            }
          }
          lappend boxes [list [$box getTechLayer] $coordinates]
        }
        if {$changed} {
          odb::dbBPin_destroy $bpin
          set pin [odb::dbBPin_create $bterm]
          foreach item $boxes {
            lassign $item layer coordinates
            odb::dbBox_create $pin $layer {*}$coordinates
          }
          $pin setPlacementStatus FIRM
          incr moved_pins
        }
      }
    }
  }
  puts "M9 straps given the ends of $pins_from: $moved, in $moved_pins pins"
}
