source [file join [file dirname [info script]] settings.tcl]
open_previous 10_cts

set block [ord::get_db_block]
set_routing_layers -signal $bottom_layer-$signal_top_layer -clock M4-$signal_top_layer
set_dont_use $dont_use_cells

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked
# apart from the flops, so their clock pins leave the net until the register
# tree stands.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  set term [$inst findITerm clk]
  set net [$term getNet]
  if {$net eq "NULL"} continue
  lappend sram_clocks [list $term [$net getName]]
  $term disconnect
}

# TREE
set tree_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $tree_skew]
if {$clock_ndr ne ""} { lappend tree_options -apply_ndr $clock_ndr }
clock_tree_synthesis {*}$tree_options

# Nets of the tree below the given one, each with the place of its driver.
# Each item is {net x y inner}, where inner is 1 for a net that drives more
# of the tree and 0 for a leaf.
proc tree_below {net} {
  set nets {}
  set place {}
  set inner 0
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isOutputSignal]} {
      set place [$inst getLocation]
    } elseif {[string match clkbuf* [$inst getName]]} {
      set inner 1
      lappend nets {*}[tree_below [[$inst findITerm Y] getNet]]
    }
  }
  if {[llength $place]} { lappend nets [list $net {*}$place $inner] }
  return $nets
}

# Each SRAM clock pin then takes a buffer of its own, driven from the nearest
# net of the tree below its old net, so that a gated clock stays gated.
# Straight on a leaf net, the macro's clock pin and its wire slowed the leaf
# by up to 100 ps.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach item $sram_clocks {
  lassign $item term net_name
  set sram [[$term getInst] getName]
  lassign [$term getAvgXY] found x y
  if {!$found} { error "cts: no shape for the clock pin of $sram" }
  set best ""
  set nearest 0
  foreach candidate [tree_below [$block findNet $net_name]] {
    lassign $candidate net net_x net_y
    set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
    if {$best eq "" || $distance < $nearest} {
      set best $net
      set nearest $distance
    }
  }
  if {$best eq ""} { error "cts: no clock net below $net_name for $sram" }
  $term connect $best
  insert_buffer -buffer_cell [lindex $clock_buffers end] -load_pins [list [get_pins $sram/clk]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name sram_clock -net_name sram_clock
  puts [format "cts: %s joins %s, %.1f um from its driver" $sram [$best getName] $nearest]
}

# SRAM CLOCK BALANCE
# The nearest net can stand at any level of the tree: so placed, the SRAM
# clock pins of the routed slice arrived from 50 ps before to 25 ps after the
# flops, and the slice's skew was 113 ps. Each SRAM's buffer now takes its
# input from whichever of the nearest tree nets brings the SRAM's clock pin
# closest to the mean arrival at the flops.
proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Clock pins of the flops alone: no clock gate, SRAM or slice.
proc flop_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate]} continue
    if {[[[$::block findInst [get_full_name $cell]] getMaster] isBlock]} continue
    lappend pins $pin
  }
  return $pins
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [late_arrival $pin]}] }
  return [expr {$total / [llength $pins]}]
}

# Connects a clock input to each candidate net in turn and keeps the one for
# which the cost script gives the least. Returns that net and its cost.
proc keep_cheapest {term candidates cost_script} {
  set best ""
  foreach net $candidates {
    $term disconnect
    $term connect $net
    estimate_parasitics -placement
    set cost [uplevel 1 $cost_script]
    if {$best eq "" || $cost < [lindex $best 1]} { set best [list $net $cost] }
  }
  $term disconnect
  $term connect [lindex $best 0]
  estimate_parasitics -placement
  return $best
}

if {[llength $sram_clocks]} {
  estimate_parasitics -placement
  set flop_pins [flop_clock_pins]
  set target [mean_arrival $flop_pins]
  puts [format "cts: flops' mean clock arrival %.1f ps over %d pins" $target [llength $flop_pins]]
  set flop_names [lsort [lmap pin $flop_pins { get_full_name $pin }]]
  set latest [tcl::mathfunc::max {*}[lmap pin $flop_pins { late_arrival $pin }]]
  foreach item $sram_clocks {
    lassign $item term net_name
    set sram [[$term getInst] getName]
    set sram_pin [get_pins $sram/clk]
    set buffer_input [[[[$term getNet] getFirstOutput] getInst] findITerm A]
    lassign [$term getAvgXY] found x y
    set leaves {}
    set inner_nets {}
    foreach candidate [tree_below [$block findNet $net_name]] {
      lassign $candidate net net_x net_y inner
      set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
      if {$inner} {
        if {$distance <= 150 * $dbu} { lappend inner_nets [list $net $distance] }
      } else {
        lappend leaves [list $net $distance]
      }
    }
    # A leaf net and the buffer came 30 ps after the flops, so the nets one
    # or more levels up, within 150 um, are tried beside the nearest leaves.
    # Each buffer loads its net: five on one leaf made that leaf's flops the
    # latest of the slice by 20 ps. A candidate therefore also pays for every
    # ps by which it makes a flop on the net later than the latest flop was.
    set candidates [lmap item [concat [lrange [lsort -integer -index 1 $leaves] 0 3] $inner_nets] { lindex $item 0 }]
    set best [keep_cheapest $buffer_input $candidates {
      set cost [expr {abs([late_arrival $sram_pin] - $target)}]
      foreach pin [get_pins -quiet -of_objects [get_nets [[$buffer_input getNet] getName]] -filter "direction == input"] {
        if {[lsearch -sorted -exact $flop_names [get_full_name $pin]] < 0} continue
        set cost [expr {$cost + max(0.0, [late_arrival $pin] - $latest)}]
      }
      set cost
    }]
    puts [format "cts: %s takes %s, clock arrival %.1f ps against %.1f" \
      $sram [[lindex $best 0] getName] [late_arrival $sram_pin] $target]
  }
}

# GATED BRANCH BALANCE
# The tree builder balances a gated branch against the free ones coarsely:
# in the routed slice the flops behind two lane gates came 25 and 30 ps after
# the latest of the other flops and set the slice's skew. A gate whose flops
# come more than 10 ps after the flops' mean takes its clock from its own net
# or the net one or two levels up the tree, whichever brings its flops' mean
# nearest the flops' mean.
proc branch_flop_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[string match clkbuf* [$inst getName]]} {
      lappend pins {*}[branch_flop_pins [[$inst findITerm Y] getNet]]
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      lappend pins [get_pins [$inst getName]/[[$term getMTerm] getName]]
    }
  }
  return $pins
}

proc parent_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  set inst [$driver getInst]
  if {![string match clkbuf* [$inst getName]]} { return "" }
  return [[$inst findITerm A] getNet]
}

estimate_parasitics -placement
set target [mean_arrival [flop_clock_pins]]
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set pins [branch_flop_pins [[$gate findITerm GCLK] getNet]]
  if {![llength $pins]} continue
  set late [expr {[mean_arrival $pins] - $target}]
  if {$late <= 10.0} continue
  set clock_term [$gate findITerm CLK]
  set ancestors [list [$clock_term getNet]]
  # The loop must not take the name level, which the slice clock balance
  # below reads: a late gate once left the slice clock pins unbalanced.
  for {set step 0} {$step < 2} {incr step} {
    set above [parent_net [lindex $ancestors end]]
    if {$above eq ""} break
    lappend ancestors $above
  }
  # Beside its own net and those above it, the nearest eight nets of the
  # subtree two levels up, among them leaves that come earlier than its own.
  lassign [$gate getLocation] x y
  set nearby {}
  foreach candidate [tree_below [lindex $ancestors end]] {
    lassign $candidate net net_x net_y
    lappend nearby [list $net [expr {abs($net_x - $x) + abs($net_y - $y)}]]
  }
  set candidates $ancestors
  foreach item [lrange [lsort -integer -index 1 $nearby] 0 7] {
    if {[lindex $item 0] ni $candidates} { lappend candidates [lindex $item 0] }
  }
  set best [keep_cheapest $clock_term $candidates { expr {abs([mean_arrival $pins] - $target)} }]
  puts [format "cts: gate %s, %d flops %.1f ps late, takes %s, now %.1f ps off" [$gate getName] [llength $pins] \
    $late [[lindex $best 0] getName] [expr {[mean_arrival $pins] - $target}]]
}

# A tree buffer left with no load once its only sink moved is taken out,
# and so on up the tree.
proc drop_unloaded {net} {
  while {[llength [$net getITerms]] == 1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} return
    set inst [$driver getInst]
    if {![string match clkbuf* [$inst getName]]} return
    set above [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $above
  }
}

# SLICE CLOCK BALANCE
# The block's skew takes each slice's whole spread of register arrivals, so
# the eight slice clock pins must arrive within a few ps of each other. On
# the tree builder's leaves two pins hung 100 and 113 um from their buffers,
# and their slow edges made their registers the latest of the block. Each
# pin now takes a buffer of its own at the pin, fed from the leaf net that
# the tree builder gave the pin. The buffers are sized so that the eight
# pins' latest registers, the pin's arrival plus the view's clock tree path
# at the pin's slew, come nearest each other, rather than nearest a fixed
# insertion. Hung straight from the trunk instead, the far pins loaded it
# so that the near ones could not be slowed to match.
if {$level eq "mre_top"} {
  set view [lsearch -inline -glob $::env(FLOW_LIBS) *mre_slice_SS.lib]
  set slice_arc [view_arc $view]
  set channel [open [file rootname $view].insertion r]
  lassign [gets $channel] clock least slice_mean most
  close $channel
  if {$clock ne "clk_core" || ![string is double -strict $slice_mean]} {
    error "cts: cannot read the slice's clock insertion next to $view"
  }
  estimate_parasitics -placement
  set flop_pins [flop_clock_pins]
  set top_mean [mean_arrival $flop_pins]
  set aim [expr {$top_mean - $slice_mean + 1.05 * [arc_at $slice_arc 15.0]}]
  puts [format "cts: top flops' mean clock arrival %.1f ps, slices aimed near %.1f ps" $top_mean $aim]
  set slices [lmap cell [get_cells u_slice*] { get_full_name $cell }]
  set slices [lsort -real -index 1 [lmap slice $slices {
    list $slice [lindex [[[$block findInst $slice] findITerm clk_core] getAvgXY] 1]
  }]]
  set slices [lmap item $slices { lindex $item 0 }]
  foreach slice $slices {
    set pin [get_pins $slice/clk_core]
    puts [format "cts: %s before, latest register %.1f ps, pin %.1f ps at %.1f ps slew" $slice [slice_latest $slice] \
      [late_arrival $pin] [get_property $pin slew_max]]
  }

  # PIN BUFFERS
  set sizes {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R
    BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L
    BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  set buffers [dict create]
  set sources [dict create]
  foreach slice $slices {
    set term [[$block findInst $slice] findITerm clk_core]
    set leaf [$term getNet]
    lassign [$term getAvgXY] found x y
    set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins [list [get_pins $slice/clk_core]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 2.5}]] \
      -buffer_name slice_clock -net_name slice_clock]
    dict set buffers $slice [get_full_name $buffer]
    dict set sources $slice [list $leaf]
  }
  estimate_parasitics -placement

  proc set_pin_buffer {slice net cell} {
    set buffer [dict get $::buffers $slice]
    set input [[$::block findInst $buffer] findITerm A]
    if {[$input getNet] ne $net} {
      $input disconnect
      $input connect $net
    }
    replace_cell [get_cells $buffer] $cell
    estimate_parasitics -placement
  }

  # OPTIONS
  # Each slice's sizes are timed with the other pin buffers in place, since
  # these load the leaf nets only by their input pins.
  set options [dict create]
  foreach slice $slices {
    set buffer [dict get $buffers $slice]
    set start [list [[[$block findInst $buffer] findITerm A] getNet] [get_property [get_cells $buffer] ref_name]]
    set found {}
    foreach net [dict get $sources $slice] {
      foreach cell $sizes {
        set_pin_buffer $slice $net $cell
        lappend found [list $net $cell [slice_latest $slice]]
      }
    }
    set_pin_buffer $slice {*}$start
    dict set options $slice $found
    set values [lmap option $found { lindex $option 2 }]
    puts [format "cts: %s can reach %.1f to %.1f ps from %s" $slice [tcl::mathfunc::min {*}$values] \
      [tcl::mathfunc::max {*}$values] [lmap net [dict get $sources $slice] { $net getName }]]
  }

  # COMMON ARRIVAL
  # The slowest pin with its fastest buffer sets the arrival, and the other
  # pins take the size that comes nearest it. The sizes load the leaf nets
  # in turn, so the arrival is found again on each pass.
  for {set pass 0} {$pass < 3} {incr pass} {
    set fastest {}
    foreach slice $slices {
      set best ""
      foreach option [dict get $options $slice] {
        set_pin_buffer $slice {*}[lrange $option 0 1]
        set value [slice_latest $slice]
        if {$best eq "" || $value < [lindex $best 1]} { set best [list [lrange $option 0 1] $value] }
      }
      lappend fastest [lindex $best 1]
      set_pin_buffer $slice {*}[lindex $best 0]
    }
    set common [tcl::mathfunc::max {*}$fastest]
    foreach slice $slices {
      set best ""
      foreach option [dict get $options $slice] {
        set_pin_buffer $slice {*}[lrange $option 0 1]
        set miss [expr {abs([slice_latest $slice] - $common)}]
        if {$best eq "" || $miss < [lindex $best 1]} { set best [list [lrange $option 0 1] $miss] }
      }
      set_pin_buffer $slice {*}[lindex $best 0]
    }
    puts [format "cts: pass %d aims the slices at %.1f ps, now %s" $pass $common \
      [join [lmap slice $slices { format %.1f [slice_latest $slice] }] " "]]
  }

  # TOP FLOPS
  # With a buffer at every pin the slices' registers come some 35 ps later
  # than on the tree builder's leaves. The derated spans put the slices'
  # latest registers best about 26 ps after the top flops' mean (the window
  # between the top's latest flop and its earliest early arrival), so each
  # subtree of the top's own flops takes a chain of delay buffers at its
  # root until its flops' mean comes within a few ps of that.
  set top_target [expr {$common - 26.0}]
  set slice_leaves [lsort -unique [lmap net [concat {*}[dict values $sources]] { $net getName }]]
  set roots {}
  foreach name [lsort -unique [lmap net [concat {*}[dict values $sources]] {
    set above [parent_net $net]
    expr {$above eq "" ? [$net getName] : [$above getName]}
  }]] {
    foreach term [[$block findNet $name] getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      if {![string match clkbuf* [$inst getName]]} continue
      if {[[[$inst findITerm Y] getNet] getName] in $slice_leaves} continue
      lappend roots [$inst getName]
    }
  }
  set delay_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx2_ASAP7_75t_L
    BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
  foreach root $roots {
    set pins [branch_flop_pins [[[$block findInst $root] findITerm Y] getNet]]
    if {![llength $pins]} continue
    set before [mean_arrival $pins]
    set chain {}
    while {[llength $chain] < 4} {
      set miss [expr {$top_target - [mean_arrival $pins]}]
      if {$miss < 3.0} break
      lassign [[$block findInst $root] getLocation] x y
      set buffer [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [list [get_pins $root/A]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name top_clock_delay -net_name top_clock_delay]
      set best ""
      foreach cell $delay_cells {
        replace_cell $buffer $cell
        estimate_parasitics -placement
        set left [expr {abs($top_target - [mean_arrival $pins])}]
        if {$best eq "" || $left < [lindex $best 1]} { set best [list $cell $left] }
      }
      replace_cell $buffer [lindex $best 0]
      estimate_parasitics -placement
      lappend chain [get_full_name $buffer]
      if {[lindex $best 1] >= abs($miss)} break
    }
    if {[llength $chain]} { set_dont_touch [get_cells $chain] }
    puts [format "cts: top subtree %s, %d flops from %.1f to %.1f ps against %.1f ps, %d delay buffers" $root \
      [llength $pins] $before [mean_arrival $pins] $top_target [llength $chain]]
  }

  # Leaves left without a load go.
  set source_names [lsort -unique [lmap net [concat {*}[dict values $sources]] { $net getName }]]
  foreach name $source_names {
    set net [$block findNet $name]
    if {$net ne "NULL"} { drop_unloaded $net }
  }
  estimate_parasitics -placement

  # The later repairs would size or remove the balanced buffers.
  set_dont_touch [get_cells [dict values $buffers]]
  set latest [lmap slice $slices { slice_latest $slice }]
  foreach slice $slices value $latest {
    set pin [get_pins $slice/clk_core]
    set buffer [dict get $buffers $slice]
    puts [format "cts: %s latest register %.1f ps, pin %.1f ps at %.1f ps slew, %s %s from %s" $slice $value \
      [late_arrival $pin] [get_property $pin slew_max] $buffer [get_property [get_cells $buffer] ref_name] \
      [[[[$block findInst $buffer] findITerm A] getNet] getName]]
  }
  puts [format "cts: slice clock pins' latest registers span %.1f ps, %.1f to %.1f ps; top flops' mean now %.1f ps" \
    [expr {[tcl::mathfunc::max {*}$latest] - [tcl::mathfunc::min {*}$latest]}] [tcl::mathfunc::min {*}$latest] \
    [tcl::mathfunc::max {*}$latest] [mean_arrival $flop_pins]]
}

# PORT BUDGETS
# The budgets now count from the mean register arrival of the built tree.
set ::clock_tree_built 1
read_timing
estimate_parasitics -placement
report_clock_latency
report_clock_skew
foreach item $sram_clocks {
  report_checks -path_delay max -from [get_cells [[[lindex $item 0] getInst] getName]] -format full_clock_expanded -digits 1
}

# REPAIR
repair_design_and_ports
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 10_cts
