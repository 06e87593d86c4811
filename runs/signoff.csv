name,figure,value
mre_slice-a0,bench_ingress_gbps,54.41
mre_slice-a0,bench_latency_cycles,15
mre_slice-a0,bench_lockstep_gbps,47.85
mre_slice-a0,bench_one_per_port_gbps,54.42
mre_slice-a0,bench_two_member_gbps,54.26
mre_slice-a0,cell_area_um2,4192.25
mre_slice-a0,core_area_um2,19064
mre_slice-a0,die_area_um2,19701.5
mre_slice-a0,excepted_endpoints,0
mre_slice-a0,exceptions,4
mre_slice-a0,hold_slack_ns,0.011906
mre_slice-a0,period_ns,1.176
mre_slice-a0,power_mw,37.8435
mre_slice-a0,setup_slack_ns,0.012498
mre_slice-a0,synth_cells,19576
mre_slice-a0,timed_endpoints,26986
mre_slice-a0,wire_length_um,200038
mre_slice-b0,bench_ingress_gbps,54.41
mre_slice-b0,bench_latency_cycles,15
mre_slice-b0,bench_lockstep_gbps,47.85
mre_slice-b0,bench_one_per_port_gbps,54.42
mre_slice-b0,bench_two_member_gbps,54.26
mre_slice-b0,cell_area_um2,4201.94
mre_slice-b0,core_area_um2,18300.4
mre_slice-b0,die_area_um2,18921
mre_slice-b0,excepted_endpoints,0
mre_slice-b0,exceptions,4
mre_slice-b0,hold_slack_ns,0.012494
mre_slice-b0,period_ns,1.176
mre_slice-b0,power_mw,37.5855
mre_slice-b0,setup_slack_ns,0.017489
mre_slice-b0,synth_cells,19575
mre_slice-b0,timed_endpoints,26986
mre_slice-b0,wire_length_um,204516
mre_top-a0,bench_ingress_gbps,54.41
mre_top-a0,bench_latency_cycles,15
mre_top-a0,bench_lockstep_gbps,47.85
mre_top-a0,bench_one_per_port_gbps,54.42
mre_top-a0,bench_two_member_gbps,54.26
mre_top-a0,cell_area_um2,13297.6
mre_top-a0,core_area_um2,196517
mre_top-a0,die_area_um2,198885
mre_top-a0,die_aspect,3.80283
mre_top-a0,excepted_endpoints,3030
mre_top-a0,exceptions,14
mre_top-a0,hold_slack_ns,0.007641
mre_top-a0,max_delays_ns,13.176
mre_top-a0,period_ns,1.176
mre_top-a0,power_mw,329.859
mre_top-a0,setup_slack_ns,0.010558
mre_top-a0,synth_cells,48332
mre_top-a0,timed_endpoints,67160
mre_top-a0,wire_length_um,2.11075e+06
mre_top-b0,bench_ingress_gbps,54.41
mre_top-b0,bench_latency_cycles,15
mre_top-b0,bench_lockstep_gbps,47.85
mre_top-b0,bench_one_per_port_gbps,54.42
mre_top-b0,bench_two_member_gbps,54.26
mre_top-b0,cell_area_um2,13095.2
mre_top-b0,core_area_um2,189724
mre_top-b0,die_area_um2,192075
mre_top-b0,die_aspect,3.93765
mre_top-b0,excepted_endpoints,3030
mre_top-b0,exceptions,14
mre_top-b0,hold_slack_ns,0.008157
mre_top-b0,max_delays_ns,13.176
mre_top-b0,period_ns,1.176
mre_top-b0,power_mw,327.171
mre_top-b0,setup_slack_ns,0.013799
mre_top-b0,synth_cells,56391
mre_top-b0,timed_endpoints,67160
mre_top-b0,wire_length_um,2.09611e+06
