source [file join [file dirname [info script]] settings.tcl]
open_previous 9_place

set_routing_layers -signal $bottom_layer-$top_layer
set_dont_use $dont_use_cells

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement

# REPAIR
repair_design
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 9_place
write_verilog $build/placed.v
