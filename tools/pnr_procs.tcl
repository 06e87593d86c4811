# KEPT LOGIC
# B0's repairs may size, buffer and clone, but rebuild no logic.
proc keep_logic {} {
  set_opt_config -keep_logic 1
}

# NOISE CURES
proc skip_noise_cures {} {
  set_signoff_parts -noise_cures 0
}

# REPAIR ON ROUTED WIRES
proc repair_routed {hold_margin setup_margin extract_args route_args} {
  repair_routed_timing -hold_margin $hold_margin -setup_margin $setup_margin \
    -extract_args $extract_args -route_args $route_args
}

# LAYERS OF CHOSEN NETS
proc net_layers {nets layers} {
  set_net_routing -layers $layers $nets
}
