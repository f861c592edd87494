# Pins by edge, from the settings, or where another level's DEF has them

# A level that keeps another's footprint places every signal pin on the layer, at the place
# with the size and the placement status that the other's DEF gives it.
if {[info exists pins_from]} {
  set channel [open $pins_from]
  set text [read $channel]
  close $channel
  set pattern {- (\S+) \+ NET \S+ \+ DIRECTION \w+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;}
  set kept {}
  foreach {entry name layer x1 y1 x2 y2 status x y} [regexp -all -inline -- $pattern $text] {
    set options [expr {$status eq "PLACED" ? "-placed_status" : ""}]
    place_pin -pin_name $name -layer $layer {*}$options \
      -location [list [expr {($x + ($x1 + $x2) / 2.0) / 1000}] [expr {($y + ($y1 + $y2) / 2.0) / 1000}]] \
      -pin_size [list [expr {($x2 - $x1) / 1000.0}] [expr {($y2 - $y1) / 1000.0}]]
    lappend kept $name
  }
  set ports [lmap port [get_ports *] {get_full_name $port}]
  if {[lsort $kept] ne [lsort $ports]} {
    error "$pins_from places [llength $kept] signal pins, and the level has [llength $ports] ports"
  }
  puts "pins: [llength $kept] placed as in $pins_from"
} else {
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
}
