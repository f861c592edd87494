# Macro rows from the settings' groups and rows

# Groups by master and name, each sorted so that its indices stay put between runs
set block [ord::get_db_block]
set placed {}
foreach {group query} $macro_groups {
  lassign $query master pattern
  set members {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend members [$inst getName]
    }
  }
  set found($group) [lsort -dictionary $members]
  puts "macro group $group: [llength $members] x $master"
}

proc macro_of {slot} {
  upvar #0 found found
  lassign [split $slot :] group index
  set name [lindex $found($group) $index]
  if {$name eq ""} {
    error "macro slot $slot matches no instance"
  }
  return [[ord::get_db_block] findInst $name]
}

# Each row spreads its units evenly, with equal channels at both core edges and between
# units. The left macro of a pair keeps R0 (pins west), the right one is mirrored (pins east).
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / 1000.0}]
set core_right [expr {[$core xMax] / 1000.0}]
set core_bottom [expr {[$core yMin] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]
foreach {side units} $macro_rows {
  set used 0.0
  foreach unit $units {
    foreach slot $unit {
      set used [expr {$used + [[[macro_of $slot] getMaster] getWidth] / 1000.0}]
    }
  }
  set channel [expr {($core_right - $core_left - $used) / ([llength $units] + 1)}]
  if {$channel < $macro_channel} {
    error "macro row $side leaves channels of [format %.1f $channel] um, under $macro_channel um"
  }
  set x [expr {$core_left + $channel}]
  set first_unit 1
  foreach unit $units {
    set index 0
    foreach slot $unit {
      set inst [macro_of $slot]
      set width [expr {[[$inst getMaster] getWidth] / 1000.0}]
      set height [expr {[[$inst getMaster] getHeight] / 1000.0}]
      if {[llength $unit] == 2} {
        set orientation [lindex {R0 MY} $index]
      } else {
        # A lone macro faces the core unless it starts the row.
        set orientation [expr {$first_unit ? "MY" : "R0"}]
      }
      # A unit starts on the site pitch, and a pair abuts. Vertically on the M4 track pitch.
      if {$index == 0} {
        set x [expr {$core_left + round(($x - $core_left) / 0.054) * 0.054}]
      }
      if {$side eq "north"} {
        set bottom [expr {floor(($core_top - $height) / 0.048) * 0.048}]
      } else {
        set bottom [expr {ceil($core_bottom / 0.048) * 0.048}]
      }
      place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation $orientation -exact
      $inst setPlacementStatus FIRM
      lappend placed [$inst getName]
      set x [expr {$x + $width}]
      incr index
    }
    set x [expr {$x + $channel}]
    set first_unit 0
  }
}

# Every macro has its place
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getName] ni $placed} {
    error "macro [$inst getName] is in no macro row"
  }
}
