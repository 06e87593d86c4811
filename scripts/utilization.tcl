set def_file $::env(CHECK_DEF)
if {![file readable $def_file]} {
  puts "utilization: FAIL cannot read '$def_file'"
  exit 1
}
foreach lef $::env(FLOW_LEFS) { read_lef $lef }
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0

proc fail {text} {
  puts "utilization: FAIL $text"
  incr ::failures
}

proc um {value} {
  expr {double($value) / $::dbu}
}

# LIMITS
# A0 is planned at 50%, B0 at about 52% with the same cells in a shorter core.
set target_util $::env(CHECK_TARGET_UTIL)
set util_tolerance 0.5
set channel_limit 12.0

# SLICE UTILIZATION
# Cells and macros over the core, as the floorplan sizes it. Fill and decap
# cells are left out, taps are counted.
set macros {}
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} continue
  if {[$master isBlock]} { lappend macros $inst }
  incr cells
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$cells == 0 || $core_area <= 0} {
  puts "utilization: FAIL $def_file holds no placed design"
  exit 1
}
set design [$block getName]
if {$design eq "mre_slice"} {
  set utilization [expr {100.0 * $cell_area / $core_area}]
  puts [format "utilization: %s %d instances, %.1f of %.1f um2, %.2f%%" $design $cells $cell_area $core_area $utilization]
  if {abs($utilization - $target_util) > $util_tolerance} {
    fail [format "utilization %.2f%% is not %.1f%%" $utilization $target_util]
  }
}

# CHANNELS
# The gap between facing edges of neighbouring slices.
if {$design eq "mre_top"} {
  set slices [lsort -real -index 1 [lmap inst $macros {
    list [$inst getName] [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]]
  }]]
  if {[llength $slices] != 8} { fail "[llength $slices] slices placed, not 8" }
  set widest 0.0
  for {set index 1} {$index < [llength $slices]} {incr index} {
    lassign [lindex $slices [expr {$index - 1}]] west_name - west_edge
    lassign [lindex $slices $index] east_name east_edge
    set channel [expr {$east_edge - $west_edge}]
    set widest [expr {max($widest, $channel)}]
    if {$channel > $channel_limit || $channel < 0.0} {
      fail [format "channel between %s and %s is %.2f um" $west_name $east_name $channel]
    }
  }
  puts [format "utilization: %s %d channels, widest %.2f um" $design [expr {[llength $slices] - 1}] $widest]
}

if {$failures} { exit 1 }
puts "utilization: pass"
