# SRAM clock tree
# The SRAM clock pins get a tree of their own from the clock port, beside the register tree.
# Hung on the register tree instead, the two clock pins of a macro load a leaf as much as
# forty flops do and come late. Its skew is left free, since each macro only has to lead the
# registers around it, and it comes out 15 to 40 ps ahead of them on the slice. That is less
# than the planned sram_clock_advance, which is the aim reported against: a hand-built
# three-stage tree came no earlier, because the clock port is 100 to 170 um from the macros.

proc clock_arrival {pin} {
  tee -quiet -variable text [list report_arrival -scene SS -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  list [expr {$x / 1000.0}] [expr {$y / 1000.0}]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

set block [ord::get_db_block]

# Macros with their clock pins, all from one clock port
set pins_of {}
set sources {}
foreach {pin net} $sram_clocks {
  dict lappend pins_of [file dirname $pin] [file tail $pin]
  lappend sources $net
}
set source [lsort -unique $sources]
if {[llength $source] != 1 || [$block findBTerm $source] eq "NULL"} {
  error "the SRAM clock pins come from $source, not from one clock port"
}

# Own tree, rooted beside the register tree's root
set loads {}
dict for {inst pins} $pins_of {
  foreach pin $pins {
    connect_pin $source $inst/$pin
    lappend loads [get_pins $inst/$pin]
  }
}
set root_location {}
foreach iterm [[$block findNet $source] getITerms] {
  if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
    set root_location [pin_place $iterm]
  }
}
set root [insert_buffer -buffer_cell $clock_root_buffer -load_pins $loads -location $root_location \
  -buffer_name sram_clock_root -net_name sram_clock]
foreach iterm [[$block findInst [get_full_name $root]] getITerms] {
  if {[$iterm isOutputSignal]} {
    set sram_net [[$iterm getNet] getName]
  }
}
clock_tree_synthesis -clk_nets $sram_net -buf_list $clock_buffers -max_skew $sram_clock_max_skew \
  -max_slew $sram_clock_max_slew

# Each macro against the registers within 30 um
estimate_parasitics -placement
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [$block findITerm [get_full_name $pin]]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set arrival [clock_arrival $pin]
  if {$arrival ne ""} {
    lappend registers [list {*}[pin_place $iterm] $arrival]
  }
}
set leads {}
dict for {inst pins} $pins_of {
  lassign [pin_place [[$block findInst $inst] findITerm [lindex $pins 0]]] x y
  set near {}
  foreach register $registers {
    lassign $register register_x register_y arrival
    if {abs($register_x - $x) + abs($register_y - $y) < 30.0} {
      lappend near $arrival
    }
  }
  if {![llength $near]} {
    set near [lmap register $registers {lindex $register 2}]
  }
  set arrival [clock_arrival [get_pins $inst/[lindex $pins 0]]]
  set lead [expr {[mean $near] - $arrival}]
  lappend leads $lead
  puts [format "sram clock %s: %.1f ps, registers around %.1f ps, %.1f ps ahead" $inst $arrival [mean $near] $lead]
}
puts [format "sram clocks: %d macros, %.1f to %.1f ps ahead of their registers, aim %.0f ps" [llength $leads] \
  [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $sram_clock_advance]
