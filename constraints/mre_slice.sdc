# MODE
# The sign-off run names the mode; a flow step may set sdc_mode instead.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} elseif {![info exists sdc_mode]} {
  set sdc_mode func
}

# CLOCK
if {$sdc_mode eq "shift"} {
  set core_period 10000.0
} else {
  set core_period 1176.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 35.0 [get_clocks clk_core]
set_clock_uncertainty -hold 8.0 [get_clocks clk_core]

# MODE PINS
if {$sdc_mode eq "shift"} {
  # Shift mode holds the scan enable and the test mode high.
  set_case_analysis 1 [get_ports scan_en]
  # Test mode stays high through shift.
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Functional mode holds the scan enable low.
  set_case_analysis 0 [get_ports scan_en]
  # Test mode is low in functional mode, so scan_out is constant.
  set_case_analysis 0 [get_ports test_mode]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells {fakeram_256x128/fakeram_256x128 fakeram_32x46/fakeram_32x46}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# BOUNDARY
set_load 5.0 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]

# PORT GROUPS
set link_inputs [get_ports {lk?_valid lk?_data[*] lk?_source[*] lk?_beat[*] lk?_set[*] lk?_tag[*] lk?_window[*] lk?_mask[*] lk?_port[*] lk?_txid[*] lk?_abort}]
set spine_inputs [get_ports {rst_core_n so_grant st_credit sw_req sw_window[*]}]
set spine_outputs [get_ports {lk?_credit so_req st_valid st_port[*] st_source[*] st_txid[*] st_retry st_window[*] sw_done sw_count[*]}]
set line_outputs [get_ports {so_valid so_data[*] so_beat[*] so_set[*] so_tag[*] so_window[*]}]
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# PORT BUDGETS
if {$sdc_mode eq "shift"} {
  set_input_delay {*}$core_edge -max 2000.0 [concat $link_inputs $spine_inputs $scan_inputs]
  set_input_delay {*}$core_edge -min 0.0 [concat $link_inputs $spine_inputs $scan_inputs]
  set_output_delay {*}$core_edge -max 2000.0 [concat $spine_outputs $line_outputs $scan_outputs]
  set_output_delay {*}$core_edge -min 0.0 [concat $spine_outputs $line_outputs $scan_outputs]
} else {
  # The links come from the launch registers over the broadcast buses and
  # the selects in the top's channel rows, with no register on the way.
  set_input_delay {*}$core_edge -max 750.0 $link_inputs
  set_input_delay {*}$core_edge -min 0.0 $link_inputs
  set_input_delay {*}$core_edge -max 450.0 [concat $spine_inputs $scan_inputs]
  set_input_delay {*}$core_edge -min 0.0 [concat $spine_inputs $scan_inputs]
  set_output_delay {*}$core_edge -max 650.0 [concat $spine_outputs $line_outputs $scan_outputs]
  set_output_delay {*}$core_edge -min 0.0 [concat $spine_outputs $line_outputs $scan_outputs]
}
