source [file join [file dirname [info script]] settings.tcl]
open_previous 13_finish

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose

# CHECKS
detailed_route -check_only -output_drc $build/final_drc.rpt
check_antennas

# The router's patches go with extraction, so the layout is written first.
save_stage 13_finish
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_sdc $build/final.sdc

# EXTRACTION
# The constraints are read again, so that the port budgets count from the
# mean arrival of the extracted tree, as at sign-off.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_spef $build/final.spef
read_timing

# REPORTS
report_design_area
report_clock_latency
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# SCAN ENABLE TREE
if {$level eq "mre_top"} {
  free_scan_enable
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
