# MODE
# The sign-off run names the mode, func or shift; a flow step may set
# sdc_mode instead. The flow's own mode, flow, is func with test_mode left
# free, so that the paths that test_mode opens in shift get hold repair in
# the same session as func (see RESET INPUTS and TEST MODE below).
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} elseif {![info exists sdc_mode]} {
  set sdc_mode func
}

# CLOCKS
if {$sdc_mode eq "shift"} {
  set core_period 10000.0
} else {
  set core_period 1176.0
}
set apb_period 10000.0
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_apb -period $apb_period [get_ports clk_apb]
set_clock_uncertainty -setup 35.0 [get_clocks {clk_core clk_apb}]
set_clock_uncertainty -hold 8.0 [get_clocks {clk_core clk_apb}]

# MODE PINS
if {$sdc_mode eq "shift"} {
  # Shift mode holds the scan enable and the test mode high.
  set_case_analysis 1 [get_ports scan_en]
  # Test mode stays high through shift and bypasses both reset synchronizers.
  set_case_analysis 1 [get_ports test_mode]
} elseif {$sdc_mode eq "func"} {
  # Functional mode holds the scan enable low.
  set_case_analysis 0 [get_ports scan_en]
  # Test mode is low in functional mode, so the synchronizers drive the resets.
  set_case_analysis 0 [get_ports test_mode]
} else {
  # The flow holds the scan enable low as in func; the paths through the
  # scan inputs are met in shift without repair.
  set_case_analysis 0 [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# BOUNDARY
set_load 5.0 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set apb_edge [at_mean_arrival clk_apb]

# PORT GROUPS
set ingress_inputs [get_ports {ig?_valid ig?_data[*] ig?_addr[*] ig?_beat[*] ig?_source[*] ig?_txid[*] eg?_ready}]
set core_outputs [get_ports {ig?_ready cr?_* eg?_valid eg?_data[*] eg?_addr[*] eg?_beat[*] eg?_window[*]}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
# Chains 0 to 10 shift in clk_core, chain 11 in clk_apb.
set core_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set apb_scan_input [get_ports {scan_in[11]}]
set apb_scan_output [get_ports {scan_out[11]}]

# PORT BUDGETS
if {$sdc_mode eq "shift"} {
  set_input_delay {*}$core_edge -max 2000.0 [concat $ingress_inputs $core_scan_inputs [get_ports rst_core_n]]
  set_input_delay {*}$core_edge -min 0.0 [concat $ingress_inputs $core_scan_inputs [get_ports rst_core_n]]
  set_output_delay {*}$core_edge -max 2000.0 [concat $core_outputs $core_scan_outputs]
  set_output_delay {*}$core_edge -min 0.0 [concat $core_outputs $core_scan_outputs]
  set_input_delay {*}$apb_edge -max 2000.0 [concat $apb_inputs $apb_scan_input [get_ports rst_apb_n]]
  set_input_delay {*}$apb_edge -min 0.0 [concat $apb_inputs $apb_scan_input [get_ports rst_apb_n]]
  set_output_delay {*}$apb_edge -max 2000.0 [concat $apb_outputs $apb_scan_output]
  set_output_delay {*}$apb_edge -min 0.0 [concat $apb_outputs $apb_scan_output]
} else {
  set_input_delay {*}$core_edge -max 420.0 [concat $ingress_inputs $core_scan_inputs [get_ports rst_core_n]]
  set_input_delay {*}$core_edge -min 0.0 [concat $ingress_inputs $core_scan_inputs [get_ports rst_core_n]]
  set_output_delay {*}$core_edge -max 470.0 [concat $core_outputs $core_scan_outputs]
  set_output_delay {*}$core_edge -min 0.0 [concat $core_outputs $core_scan_outputs]
  set_input_delay {*}$apb_edge -max 5000.0 [concat $apb_inputs [get_ports rst_apb_n]]
  set_input_delay {*}$apb_edge -min 0.0 [concat $apb_inputs [get_ports rst_apb_n]]
  set_input_delay {*}$apb_edge -max 420.0 $apb_scan_input
  set_input_delay {*}$apb_edge -min 0.0 $apb_scan_input
  set_output_delay {*}$apb_edge -max 5000.0 $apb_outputs
  set_output_delay {*}$apb_edge -min 0.0 $apb_outputs
  set_output_delay {*}$apb_edge -max 470.0 $apb_scan_output
  set_output_delay {*}$apb_edge -min 0.0 $apb_scan_output
}

# RESET INPUTS
if {$sdc_mode eq "func"} {
  # rst_core_n is asynchronous and reaches only the first stage of its
  # synchronizer while test_mode is low, so its wire is bounded by one period
  # rather than timed to clk_core.
  set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
  # No hold check on the asynchronous core reset, for the same reason.
  set_false_path -hold -from [get_ports rst_core_n]
  # rst_apb_n is asynchronous and reaches only its synchronizer while
  # test_mode is low; its bound is the 5 ns APB budget plus one clk_apb half
  # period for the wire.
  set_max_delay 10000.0 -ignore_clock_latency -from [get_ports rst_apb_n]
  # No hold check on the asynchronous APB reset.
  set_false_path -hold -from [get_ports rst_apb_n]
} elseif {$sdc_mode eq "flow"} {
  # With test_mode free both ways from each reset pin are timed. The way to
  # the first synchronizer stage is the func one, as above.
  set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n] -to [get_cells {u_reset.u_core_sync.stage1*}]
  # As above, no hold check on the way into the synchronizer.
  set_false_path -hold -from [get_ports rst_core_n] -to [get_cells {u_reset.u_core_sync.stage1*}]
  # The way through the bypass exists in shift alone, where its setup has the
  # 10 ns period and is met without repair; only its hold is kept here.
  set_false_path -setup -from [get_ports rst_core_n] -through [get_pins {u_reset.u_core_bypass.u_select/A2}]
  # The APB reset's way into its synchronizer, as in func.
  set_max_delay 10000.0 -ignore_clock_latency -from [get_ports rst_apb_n] -to [get_cells {u_reset.u_apb_sync.stage1*}]
  # As above, no hold check on the way into the synchronizer.
  set_false_path -hold -from [get_ports rst_apb_n] -to [get_cells {u_reset.u_apb_sync.stage1*}]
  # The APB reset's way through its bypass, as for the core reset.
  set_false_path -setup -from [get_ports rst_apb_n] -through [get_pins {u_reset.u_apb_bypass.u_select/A2}]
} else {
  # In shift mode test_mode selects each reset pin past its synchronizer, and
  # nothing reads the synchronizer (assertions a_core_bypass and a_apb_bypass
  # in mre_reset). The pin still reaches the first stage, which samples it
  # asynchronously as in func mode, so that stage keeps no hold check. The
  # paths from the pins through the bypass stay timed.
  set_false_path -hold -from [get_ports rst_core_n] -to [get_cells {u_reset.u_core_sync.stage1*}]
  # As above, for the APB reset and its synchronizer.
  set_false_path -hold -from [get_ports rst_apb_n] -to [get_cells {u_reset.u_apb_sync.stage1*}]
}

# TEST MODE
if {$sdc_mode eq "flow"} {
  # test_mode is held by case analysis in every sign-off mode; left free in
  # the flow, its own paths carry no timing.
  set_false_path -from [get_ports test_mode]
  # With test_mode free, the slices' chains reach the scan outputs through
  # their AND gates; those paths are timed in shift, at 10 ns, and keep
  # only their hold here.
  set_false_path -setup -to [concat $core_scan_outputs $apb_scan_output]
}

# CLOCK CROSSINGS
# The APB request crosses through sync_2ff. The address, write flag and write
# data are loaded on the clk_apb edge that raises the request and hold until
# it falls. The register block reads them on the clk_core edge after the
# request leaves the synchronizer, at least two clk_core periods after they
# changed, so the decode from them to the response registers is bounded by
# 2000 ps, inside those two periods.
set_max_delay 2000.0 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
# The acknowledge and the core-ready flag cross through sync_2ff. The response
# data and error are loaded on the clk_core edge that raises the acknowledge
# and hold until the register block takes the next request, which comes only
# after the APB side has seen the acknowledge. A core reset leaves them as
# they are, because the APB side may still see the old acknowledge then. One
# clk_core period bounds these wires, far inside the two clk_apb periods of
# the synchronizer.
set_max_delay 1176.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
# No hold check between the asynchronous clocks; the synchronizers take care of it.
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]
# As above, from clk_core to clk_apb.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]
