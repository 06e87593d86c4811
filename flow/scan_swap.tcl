source [file join [file dirname [info script]] settings.tcl]
open_previous 6_scan_swap

set block [ord::get_db_block]
set db [ord::get_db]

# FLOP SWAP
# Every plain rising-edge flop of this level takes the scan flop of the same
# drive. Both have only QN, so no logic changes. The synchronizer stages stay
# plain, and no scan flop has a reset, so reset flops are left alone too.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan_swap: no scan_en net" }
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(.+)$} [$master getName] -> drive flavor]} continue
  set name [$inst getName]
  if {[scan_skipped $name]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}__plain"
  set flop [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan_swap: $swapped flops swapped, $kept synchronizer flops kept plain"

save_stage 6_scan_swap
