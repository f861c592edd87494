# Setup shared by the top's stages after placement

# The platform gives M8 and M9 no resistance, and the power mesh lies on them. Values from
# the kit's extraction rules.
proc set_top_layer_values {} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Clock insertion of a partition from its timing view: the min and max_clock_tree_path of its
# clock pin at the given slew (ps), read from the Liberty text
proc view_insertion {partition corner slew} {
  set folder [partition_build $partition]
  set channel [open build/$folder/views/$folder.$corner.lib]
  set text [read $channel]
  close $channel
  set found {}
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\)\s*\x7b\s*values\("([^"]*)"} $side]
    if {![regexp $pattern $text -> template values]} {
      error "$folder.$corner.lib has no ${side}_clock_tree_path"
    }
    regexp [format {lu_table_template\(%s\)\s*\x7b[^\x7d]*index_1\("([^"]*)"} $template] $text -> index
    set slews [split $index ,]
    set delays [split $values ,]
    set last [expr {[llength $slews] - 1}]
    set i 0
    while {$i < $last - 1 && [lindex $slews $i+1] < $slew} {
      incr i
    }
    lassign [lrange $slews $i $i+1] s0 s1
    lassign [lrange $delays $i $i+1] d0 d1
    lappend found [expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}]
  }
  return $found
}

proc clock_arrival {pin} {
  tee -quiet -variable text [list report_arrival -scene SS -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  error "no rising clk arrival at [get_full_name $pin]"
}

# Each partition's registers, by the arrival at its clock pin and its view's late insertion,
# against the mean arrival at the top's own registers, at the slow corner. The early insertion
# counts the SRAM clock pins, which lead the flops, so the late one is nearer their mean.
proc report_partition_clocks {} {
  set top [mean_clock_arrival clk SS]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] ni $::partitions} {
      continue
    }
    set pin [get_pins [$inst getName]/clk]
    set arrival [clock_arrival $pin]
    lassign [view_insertion [$master getName] SS [get_property $pin slew_max]] early late
    set registers [expr {$arrival + $late}]
    puts [format "partition clock %s: pin %.1f ps, insertion %.1f to %.1f ps, registers %.1f ps, top %.1f ps (%+.1f)" \
      [$inst getName] $arrival $early $late $registers $top [expr {$registers - $top}]]
  }
}

# Hold margin for the top's repair. With the slow and fast corners in one session, the timer
# launches an input from the reference register's clock later at the fast corner than its
# early arrival there, which is what sign-off takes with one corner loaded: on scan_in[39] the
# flow read 10.2 ps of hold slack and sign-off 1.6 ps, 7.0 ps of it from this launch. The
# margin grows by the offset, measured on the input path with the least hold slack.
proc top_hold_margin {} {
  global hold_margin
  set path [lindex [find_timing_paths -path_delay min -from [all_inputs -no_clocks] -to [get_clocks clk] -scene FF] 0]
  tee -quiet -variable text [list report_checks -path_delay min -from [get_property $path startpoint] \
    -to [get_clocks clk] -scene FF -digits 3]
  if {![regexp {input port clocked by clk\)} $text]
      || ![regexp {([-0-9.]+)\s+[-0-9.]+\s+clock network delay \(propagated\)} $text -> launch]} {
    error "no launch clock delay in the hold path from [get_full_name [get_property $path startpoint]]"
  }
  set reference [lindex [at_mean_arrival clk] end]
  tee -quiet -variable text [list report_arrival -scene FF -digits 3 $reference]
  if {![regexp {\(clk \^\) r ([-0-9.]+):} $text -> early]} {
    error "no rising clk arrival at [get_full_name $reference]"
  }
  set offset [expr {max(0.0, $launch - $early)}]
  puts [format "input launch at the fast corner: %.1f ps against the reference's early arrival %.1f ps, hold margin %.1f ps" \
    $launch $early [expr {$hold_margin + $offset}]]
  expr {$hold_margin + $offset}
}
