source [file join [file dirname [info script]] settings.tcl]
open_previous 12_route

set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer

# DETAILED ROUTE
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer M1 -top_routing_layer $top_layer -verbose 1
check_antennas

save_stage 12_route
