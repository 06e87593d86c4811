source [file join [file dirname [info script]] .. flow settings.tcl]
set stage [expr {[info exists ::env(FLOW_CHECK_STAGE)] ? $::env(FLOW_CHECK_STAGE) : "9_place"}]
open_stage $stage

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

proc fail {text} {
  puts "check_floorplan: FAIL $text"
  incr ::failures
}

proc um {value} {
  expr {double($value) / $::dbu}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
source $build/outline.tcl

# ROUTING LAYERS
# The flow's top layer must be the one the locked limits give.
set limits [open signoff/$level.limits.toml r]
regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> locked_layer
close $limits
if {$locked_layer ne $top_layer} {
  fail "flow routes up to $top_layer, the limits allow $locked_layer"
}
set highest [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
if {[[[ord::get_db_tech] findLayer $signal_top_layer] getRoutingLevel] > $highest} {
  fail "signals are routed up to $signal_top_layer, above $top_layer"
}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $highest} {
        fail "pin [$term getName] lies on [[$box getTechLayer] getName], above $top_layer"
      }
    }
  }
}

# UTILIZATION
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "check_floorplan: die %.3f x %.3f um, utilization %.1f%%" $die_width $die_height $utilization]
if {$level eq "mre_slice"} {
  set least [expr {$rev eq "a0" ? 48.0 : 50.0}]
  set most [expr {$rev eq "a0" ? 56.0 : 59.0}]
  if {$utilization < $least || $utilization > $most} {
    fail [format "utilization %.1f%% outside %.0f to %.0f%%" $utilization $least $most]
  }
}

# MACROS AND KEEP-OUTS
set b0_top [expr {[um [$core yMax]] - ($rev eq "a0" ? $strip_rows * $row_height : 0)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set master [[$inst getMaster] getName]
  if {$level eq "mre_slice"} {
    if {[um [$box yMin]] < $macro_floor - 0.3 || [um [$box yMax]] > $macro_ceiling} {
      fail "$name spans [um [$box yMin]] to [um [$box yMax]] um, outside $macro_floor to $macro_ceiling"
    }
    if {[um [$box yMax]] + $macro_halo > $b0_top + 1e-3} {
      fail "$name and its halo reach above B0's core"
    }
    set centre [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
    set west [expr {$centre < $die_width / 2.0}]
    # Pins stand on the west edge in R0 and MX, on the east edge in MY and R180.
    set pins_east [expr {$orient in {MY R180}}]
    if {$master eq "fakeram_256x128"} {
      lassign [sum_half_bank $name] half bank
      if {$half != ($west ? 0 : 1)} { fail "$name of half $half stands on the wrong side" }
      if {$pins_east != $west} { fail "$name ($orient) turns its pins away from the middle" }
      set read_high [expr {$orient in {MX R180}}]
      if {$read_high != ($bank == 0)} { fail "$name ($orient) keeps its read pins away from the lanes" }
    } elseif {$master eq "fakeram_32x46"} {
      if {[um [$box yMin]] > $macro_floor + 1.0} { fail "$name is not in the tag row at the south" }
      if {abs($centre - $die_width / 2.0) > 0.3 * $die_width} { fail "$name is far from the middle" }
    }
  } else {
    if {$orient ne "R0"} { fail "$name stands in $orient, not N" }
    if {[um [$box yMax]] < [um [$core yMax]] - 0.01} { fail "$name is not flush with the north edge" }
  }
}
# Cells are checked against the halos once they are legalized; before that
# the rows alone are. The top's channel rows stand closer to the slices, at
# the channel inset.
set legalized [expr {$stage eq "9_place"}]
set keep_out [expr {$level eq "mre_top" ? $channel_inset : $macro_halo}]
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    set halo [expr {int(($keep_out - 0.01) * $dbu)}]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      fail "row [$row getName] runs into the halo of [$macro getName]"
    }
  }
}
foreach inst [$block getInsts] {
  if {!$legalized} break
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    set halo [expr {int(($keep_out - 0.01) * $dbu)}]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      fail "[$inst getName] stands inside the halo of [$macro getName]"
      break
    }
  }
}

if {$level eq "mre_top"} {
  set slices [lsort -real -index 0 [lmap inst $macros { list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]] [um [[$inst getBBox] yMin]] }]]
  for {set i 1} {$i < [llength $slices]} {incr i} {
    set channel [expr {[lindex $slices $i 0] - [lindex $slices [expr {$i - 1}] 1]}]
    if {$channel > 12.0 || $channel < 0.0} { fail [format "channel %d is %.2f um" $i $channel] }
  }
  # Release 2.0 builds the locked outline, 3.80:1 in A0 and 3.94:1 in B0.
  set spine [expr {[lindex $slices 0 2] - [um [$core yMin]]}]
  set planned_spine [expr {$spine_rows * $row_height}]
  if {abs($spine - $planned_spine) > 0.01} { fail [format "spine is %.2f um, not %.2f" $spine $planned_spine] }
  set aspect [expr {$die_width / $die_height}]
  if {$aspect < 3.75 || $aspect > 4.0} { fail [format "outline is %.2f:1" $aspect] }
}

# SUPPLY PINS
set pin_layer [expr {$level eq "mre_slice" ? "M6" : "M7"}]
foreach net_name {VDD VSS} {
  foreach term [[$block findNet $net_name] getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $pin_layer} { fail "$net_name pin on [[$box getTechLayer] getName]" }
        if {$level eq "mre_slice" && [um [$box yMax]] > $b0_top} { fail "$net_name pin above B0's core" }
      }
    }
  }
}

# PIN SIDES
proc side_of {term} {
  set box [[lindex [$term getBPins] 0] getBBox]
  set die [$::block getDieArea]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box yMax] >= [$die yMax]} { return north }
  return east
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set side [side_of $term]
  set box [[lindex [$term getBPins] 0] getBBox]
  if {$level eq "mre_slice" || ![regexp {^(apb_|clk_apb|rst_apb_n|scan_|test_mode)} $name]} {
    set wanted south
  } else {
    set wanted west
  }
  if {$side ne $wanted} {
    fail "$name is on the $side edge, not the $wanted"
  } elseif {$wanted eq "west" && [um [$box yMax]] > 40.0} {
    fail "$name stands above the lowest 40 um of the west edge"
  }
}
set clock_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set clock_x [um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
if {abs($clock_x - $die_width / 2.0) > 2.0} {
  fail [format "clk_core at x = %.2f um, not mid-edge" $clock_x]
}

# PORT BUFFERS
# Once placed, every signal port meets a buffer or a register, the scan
# outputs behind their test_mode gates among them.
foreach term [$block getBTerms] {
  if {!$legalized} break
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set output [expr {[$term getIoType] eq "OUTPUT"}]
  foreach iterm [$net getITerms] {
    if {$output != [$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {![regexp {^(SDFH|DFFHQN|BUF)} $master]} {
      fail "[$term getName] meets $master [[$iterm getInst] getName] with no buffer"
      break
    }
  }
}

# SCAN CHAINS
# Each chain is followed from its input pin through SI and QN, past the
# buffers that repair may add, to the gate in front of its output pin.
proc port_behind {net depth} {
  if {$depth > 32} { return "" }
  foreach term [$net getBTerms] { return [$term getName] }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && [[$term getMTerm] getName] eq "A"} {
      set found [port_behind [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

proc next_stop {net {depth 0}} {
  set stops {}
  if {$depth > 32} { return $stops }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    set pin [[$term getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} { lappend stops [list flop $inst] }
    if {$master eq "mre_slice" && [string match scan_in* $pin]} { lappend stops [list slice $inst $pin] }
    if {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
      lappend stops {*}[next_stop [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    }
    if {[string match AND2* $master]} {
      set port [port_behind [[$inst findITerm Y] getNet] 0]
      if {[string match scan_out* $port]} { lappend stops [list end $port] }
    }
  }
  return $stops
}

proc follow {index} {
  set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set slices {}
  for {set steps 0} {$steps < 100000} {incr steps} {
    set stops [next_stop $net]
    if {[llength $stops] != 1} { return [list open $flops $slices] }
    lassign [lindex $stops 0] kind inst pin
    switch $kind {
      flop { lappend flops $inst; set net [[$inst findITerm QN] getNet] }
      slice { lappend slices [$inst getName]; set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet] }
      end { return [list [expr {$inst eq "scan_out\[$index\]" ? "closed" : "crossed"}] $flops $slices] }
    }
    if {$net eq "NULL"} { return [list open $flops $slices] }
  }
  return [list open $flops $slices]
}

set scan_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} { incr scan_flops }
  if {[string match DFFHQN* $name] && ![scan_skipped [$inst getName]]} {
    fail "[$inst getName] is a plain flop outside the synchronizers"
  }
}
set chain_count [expr {$level eq "mre_slice" ? $scan_chains_slice : $scan_chains_top}]
set chained 0
set lengths [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
  lassign [follow $index] state flops slices
  set chained [expr {$chained + [llength $flops]}]
  dict set lengths $index [llength $flops]
  if {$state ne "closed"} { fail "chain $index is $state after [llength $flops] flops" }
  foreach flop $flops {
    if {[scan_skipped [$flop getName]]} { fail "chain $index holds synchronizer flop [$flop getName]" }
  }
  if {$level eq "mre_top"} {
    if {$index < 8 && $slices ne [lmap i {0 1 2 3 4 5 6 7} { string cat u_slice $i }]} {
      fail "chain $index passes the slices as {$slices}"
    }
    if {$index >= 8 && [llength $slices]} { fail "chain $index passes the slices {$slices}" }
    set wanted [expr {$index == $top_apb_chain ? "clk_apb" : "clk_core"}]
    foreach flop $flops {
      set clock [clock_root [$flop findITerm CLK]]
      if {$clock ne $wanted} {
        fail "chain $index holds [$flop getName] of $clock, not $wanted"
        break
      }
    }
  }
  puts "check_floorplan: chain $index holds [llength $flops] flops and [llength $slices] slices"
}
if {$chained != $scan_flops} { fail "$chained of $scan_flops scan flops are on chains" }

# Chains of one kind differ by one flop at most.
if {$level eq "mre_slice"} {
  set balanced [dict values $lengths]
} else {
  set balanced [lmap index $top_core_chains { dict get $lengths $index }]
  if {[dict get $lengths $top_apb_chain] == 0} { fail "chain $top_apb_chain holds no clk_apb flop" }
}
if {[tcl::mathfunc::max {*}$balanced] - [tcl::mathfunc::min {*}$balanced] > 1} {
  fail "chains are uneven: $balanced"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
