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
