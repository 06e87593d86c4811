source [file join [file dirname [info script]] settings.tcl]
open_previous 12_route

set_routing_layers -signal $bottom_layer-$signal_top_layer -clock M4-$signal_top_layer
set_dont_use $dont_use_cells

# DETAILED ROUTE
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer $route_bottom_layer -top_routing_layer $signal_top_layer -verbose 1

# REPAIR ON EXTRACTED WIRES
# The port budgets count from the register nearest the mean arrival, which
# moves once the tree is extracted, so the constraints are read again on
# extracted wires before the last repair.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_timing

if {$level eq "mre_top"} { free_scan_enable }
repair_routed $hold_margin $routed_setup_margin [list -ext_model_file $platform/rcx_patterns.rules -exact] \
  [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $signal_top_layer]

# SLICE CLOCK PINS ON EXTRACTED WIRES
# The tree stage balances the slice clock pins on estimated wires. Each
# slice pin buffer, and each leaf buffer that feeds pin buffers alone, may
# now take the other threshold voltage of its size. Footprint and pins stay
# the same, so no net is routed again. Of all such choices, the one that
# brings the eight slices' latest registers nearest each other on the
# extracted wires is kept.
proc other_threshold {cell} {
  if {[string match *_ASAP7_75t_R $cell]} { return [string range $cell 0 end-1]L }
  if {[string match *_ASAP7_75t_L $cell]} { return [string range $cell 0 end-1]R }
  return ""
}

proc swap_threshold {name} {
  set cell [get_cells $name]
  unset_dont_touch $cell
  replace_cell $cell [other_threshold [get_property $cell ref_name]]
  set_dont_touch $cell
}

if {$level eq "mre_top"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  set slice_arc [view_arc [lsearch -inline -glob $::env(FLOW_LIBS) *mre_slice_SS.lib]]
  set slices [lsort [lmap cell [get_cells u_slice*] { get_full_name $cell }]]
  set block [ord::get_db_block]
  set pin_buffers [dict create]
  foreach slice $slices {
    dict set pin_buffers [[[[[$block findInst $slice] findITerm clk_core] getNet] getFirstOutput] getInst] 1
  }
  set swaps {}
  foreach buffer [dict keys $pin_buffers] {
    lappend swaps [$buffer getName]
    set leaf [[[$buffer findITerm A] getNet] getFirstOutput]
    if {$leaf eq "NULL"} continue
    set leaf [$leaf getInst]
    set feeds_pins 1
    foreach term [[[$leaf findITerm Y] getNet] getITerms] {
      if {![$term isOutputSignal] && ![dict exists $pin_buffers [$term getInst]]} { set feeds_pins 0 }
    }
    if {$feeds_pins && [$leaf getName] ni $swaps} { lappend swaps [$leaf getName] }
  }
  set swaps [lmap name $swaps { expr {[other_threshold [get_property [get_cells $name] ref_name]] eq "" ? [continue] : $name} }]

  # Each swap is timed alone, and the slices add up its effects.
  set base [lmap slice $slices { slice_latest $slice }]
  set effects {}
  foreach name $swaps {
    swap_threshold $name
    lappend effects [lmap slice $slices value $base { expr {[slice_latest $slice] - $value} }]
    swap_threshold $name
  }
  # Two slices below the same trunk buffer (the net five levels below the
  # clock port) share more of their path, and the check gives such a pair
  # the early-late difference at that buffer back, some 5 ps more than
  # across the two halves. Their spread is let off by that much.
  set slice_branch_depth 5
  set branches [lmap slice $slices {
    set chain {}
    set net [[[$block findInst $slice] findITerm clk_core] getNet]
    while {$net ne "NULL"} {
      set chain [linsert $chain 0 [$net getName]]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set input [[$driver getInst] findITerm A]
      set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
    lindex $chain $slice_branch_depth
  }]
  set best ""
  set middle [expr {[tcl::mathfunc::max {*}$base] + [tcl::mathfunc::min {*}$base]}]
  for {set pick 0} {$pick < (1 << [llength $swaps])} {incr pick} {
    set values $base
    for {set i 0} {$i < [llength $swaps]} {incr i} {
      if {!(($pick >> $i) & 1)} continue
      set values [lmap value $values effect [lindex $effects $i] { expr {$value + $effect} }]
    }
    set worst 0.0
    foreach late $values late_branch $branches {
      foreach early $values early_branch $branches {
        set gap [expr {$late - $early - ($late_branch eq $early_branch ? 5.0 : 0.0)}]
        if {$gap > $worst} { set worst $gap }
      }
    }
    set high [tcl::mathfunc::max {*}$values]
    set low [tcl::mathfunc::min {*}$values]
    set cost [expr {$worst + 0.01 * abs($high + $low - $middle)}]
    if {$best eq "" || $cost < [lindex $best 1]} { set best [list $pick $cost $worst] }
  }
  set pick [lindex $best 0]
  set swapped {}
  for {set i 0} {$i < [llength $swaps]} {incr i} {
    if {($pick >> $i) & 1} {
      swap_threshold [lindex $swaps $i]
      lappend swapped "[lindex $swaps $i] [get_property [get_cells [lindex $swaps $i]] ref_name]"
    }
  }
  set after [lmap slice $slices { slice_latest $slice }]
  puts "route: slice branches $branches"
  puts [format "route: slices' latest registers span %.1f ps before the swaps (%s)" \
    [expr {[tcl::mathfunc::max {*}$base] - [tcl::mathfunc::min {*}$base]}] [join [lmap value $base { format %.1f $value }] " "]]
  puts [format "route: and %.1f ps after %d of %d swaps, %.1f ps with the shared branches let off (%s): %s" \
    [expr {[tcl::mathfunc::max {*}$after] - [tcl::mathfunc::min {*}$after]}] [llength $swapped] [llength $swaps] [lindex $best 2] \
    [join [lmap value $after { format %.1f $value }] " "] [join $swapped ", "]]
}

check_antennas
detailed_route -check_only -output_drc $build/route_drc.rpt

save_stage 12_route
