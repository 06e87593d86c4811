source [file join [file dirname [info script]] settings.tcl]

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output.
set corner $::env(FLOW_VIEW_CORNER)
set stage $::env(FLOW_VIEW_STAGE)
foreach lib $::env(FLOW_LIBS) { read_liberty $lib }
read_db $build/$stage.odb
set sdc_mode func
set ::clock_tree_built [expr {[lsearch -exact $stages $stage] >= [lsearch -exact $stages 10_cts]}]
source $::env(FLOW_VIEW_SDC)

# The view keeps the scan arcs beside the functional ones, so that the top
# times its chains through the block in either mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {$stage eq "13_finish"} {
  read_spef $build/final.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib

# CLOCK INSERTION
# The late clock arrival at the level's flops and SRAMs from its clk_core pin,
# the least, the mean and the most in ps, for the level above to balance its
# tree against: the view's own insertion arcs hold the extremes only. The
# top's registers include the slices, which its own view can't see into, so
# only the slice writes it.
if {$level eq "mre_slice"} {
  set arrivals {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_clock_gate]} continue
    set late [get_property $pin arrival_max_rise]
    if {$late eq ""} { error "timing_view: no clock arrival at [get_full_name $pin]" }
    lappend arrivals $late
  }
  if {![llength $arrivals]} { error "timing_view: no clk_core register found" }
  set total 0.0
  foreach late $arrivals { set total [expr {$total + $late}] }
  set channel [open $build/${level}_$corner.insertion w]
  puts $channel [format "clk_core %.1f %.1f %.1f" [tcl::mathfunc::min {*}$arrivals] \
    [expr {$total / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
  close $channel
}
