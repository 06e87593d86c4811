source [file join [file dirname [info script]] settings.tcl]

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output.
set corner $::env(FLOW_VIEW_CORNER)
foreach lib $::env(FLOW_LIBS) { read_liberty $lib }
read_db $build/9_place.odb
set sdc_mode func
source $::env(FLOW_VIEW_SDC)

# The view keeps the scan arcs beside the functional ones, so that the top
# times its chains through the slices in either mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
source $platform/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name mre_slice_$corner -cell_name mre_slice $build/mre_slice_$corner.lib
