source [file join [file dirname [info script]] settings.tcl]
open_previous 11_global_route

set_routing_layers -signal $bottom_layer-$signal_top_layer -clock M4-$signal_top_layer
foreach {layers share} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $share
}
if {$level eq "mre_top"} { close_spine_m6 }
set_dont_use $dont_use_cells

# FIRST ROUTE
# The router writes its congestion reports only where overflow is left.
file delete -force $build/congestion.rpt $build/congestion_repair.rpt
global_route -congestion_report_file $build/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR
# Repairs on routed wires move few cells, and the routes are updated in place.
if {$level eq "mre_top"} { free_scan_enable }
global_route -start_incremental
repair_design_and_ports
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_repair.rpt
check_placement -verbose

# The incremental route moves only the nets around the repairs, and at the
# top it left single tracks over in the spine's strap columns. A full route
# from the repaired placement spreads them again.
if {[file exists $build/congestion_repair.rpt]} {
  file delete $build/congestion_repair.rpt
  global_route -congestion_report_file $build/congestion_repair.rpt -verbose
}

# ANTENNAS
repair_antennas -ratio_margin 10
check_antennas

# REPORTS
estimate_parasitics -global_routing
report_design_area
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# OVERFLOW
# Detailed routing starts only from a global route without overflow, but for
# the top's allowance of single tracks, each over by one on an edge where the
# router still finds free tracks. The detailed route's DRC count judges those.
if {[file exists $build/congestion_repair.rpt]} {
  set report [open $build/congestion_repair.rpt r]
  set excess [regexp -all -inline {congestion:(\d+)} [read $report]]
  close $report
  set tracks 0
  set single 1
  foreach {match count} $excess {
    incr tracks $count
    if {$count > 1} { set single 0 }
  }
  if {!$single || $tracks > $overflow_allowance} {
    write_def $build/11_global_route_overflow.def
    error "global route leaves $tracks tracks of overflow, see $build/congestion_repair.rpt"
  }
  puts "global_route: $tracks single tracks over, within the allowance of $overflow_allowance"
}

save_stage 11_global_route
