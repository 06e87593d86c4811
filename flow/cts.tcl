source [file join [file dirname [info script]] settings.tcl]
open_previous 10_cts

set block [ord::get_db_block]
set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer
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
proc tree_below {net} {
  set nets {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isOutputSignal]} {
      lappend nets [list $net {*}[$inst getLocation]]
    } elseif {[string match clkbuf* [$inst getName]]} {
      lappend nets {*}[tree_below [[$inst findITerm Y] getNet]]
    }
  }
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
repair_design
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
