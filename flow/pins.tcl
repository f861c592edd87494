# Pins by edge, from the settings

set edges {pins_west left pins_east right pins_north top pins_south bottom}
foreach {list edge} $edges {
  set names {}
  foreach pattern [set $list] {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {[llength $names]} {
    set_io_pin_constraint -pin_names $names -region $edge:*
  }
}

# Every port has its edge
set unplaced {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set listed 0
  foreach {list edge} $edges {
    foreach pattern [set $list] {
      if {[string match $pattern $name]} {
        set listed 1
      }
    }
  }
  if {!$listed} {
    lappend unplaced $name
  }
}
if {[llength $unplaced]} {
  error "ports with no edge: $unplaced"
}

place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1]
