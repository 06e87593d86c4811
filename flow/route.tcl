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

# The timer computes no slew behind a constant, so with scan_en held at 0 the
# repairs never saw the top's routed scan-enable tree, where one BUFx2 drove
# 20 SE pins at 381 ps against the 320 ps limit (the sign-off run's
# electrical check). The last repair runs with the enable free. The slice's
# tree meets the limit as it is.
if {$level eq "mre_top"} {
  unset_case_analysis [get_ports scan_en]
}
repair_routed_timing -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules -exact] \
  -route_args [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $signal_top_layer]
check_antennas
detailed_route -check_only -output_drc $build/route_drc.rpt

save_stage 12_route
