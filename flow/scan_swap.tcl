# Scan flops in place of the plain ones
# The kit's scan flop has the plain flop's pins plus SE and SI, so a new instance takes over
# the nets and the name. SI loops back to the flop's own QN until the chains are stitched.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge size vt]} {
    continue
  }
  set kept 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set kept 1
    }
  }
  if {$kept} {
    continue
  }
  set scan_flop [odb::dbInst_create $block [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt] $name.scan]
  foreach pin {CLK D QN} {
    [$scan_flop findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    error "flop $name drives nothing"
  }
  [$scan_flop findITerm SI] connect $output
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
global_connect
puts "scan flops: $swapped"
