source [file join [file dirname [info script]] settings.tcl]
open_previous 9_place

set_routing_layers -signal $bottom_layer-$signal_top_layer
if {$level eq "mre_top"} { close_spine_m6 }
set_dont_use $dont_use_cells

# PORT BUFFERS
# Every port that switches must meet a buffer or a register, as the
# electrical checks ask. Ports that meet other logic get a buffer here, the
# scan outputs among them, which the placer's own port buffering leaves out
# because case analysis holds them. Later repairs would take them out again
# where they cost time, so they are kept from changes.
proc meets_logic {term} {
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} { return 0 }
  set output [expr {[$term getIoType] eq "OUTPUT"}]
  foreach iterm [$net getITerms] {
    if {$output != [$iterm isOutputSignal]} continue
    if {![regexp {^(SDFH|DFFHQN|BUF)} [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

set buffered 0
foreach term [[ord::get_db_block] getBTerms] {
  if {![meets_logic $term]} continue
  set buffer [insert_buffer -buffer_cell BUFx3_ASAP7_75t_L -net [get_nets -of_objects [get_ports [$term getName]]] \
    -buffer_name port_buffer -net_name port_buffer]
  set_dont_touch $buffer
  incr buffered
}
puts "place: $buffered ports buffered"

# SLICE INSERTION
# While the clocks are ideal, the timer already takes each slice clock pin
# early by the clock tree path of the slice's view, so the slices' registers
# stand level with the top's. A further latency on the pins counted the
# insertion twice (-502 ps at the pin), and placement repaired the links
# against 284 ps that the tree gives back (top20-6).

# TIMING-DRIVEN PLACEMENT
# The top's spine is short of horizontal tracks in its middle, so the top
# spreads its cells where the wires crowd. B0's top keeps A0's finished
# places (flow/global_place.tcl) and is only legalized around its new
# buffers.
if {$level eq "mre_top" && $rev eq "a0"} {
  global_placement -timing_driven -routability_driven -incremental -density $place_density
} elseif {$level eq "mre_top"} {
  detailed_placement
} else {
  global_placement -timing_driven -incremental -density $place_density
}
estimate_parasitics -placement

# REPAIR
repair_design_and_ports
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
