name,figure,value
rxb_bank,bench_busy_end_ns,3816.7
rxb_bank,bench_busy_start_ns,43.286
rxb_bank,bench_cycles,5710
rxb_bank,bench_idle_end_ns,5233.84
rxb_bank,bench_idle_latency_cycles,11
rxb_bank,bench_idle_start_ns,3822.34
rxb_bank,bench_single_vc_busy_rate,0.959
rxb_bank,bench_single_vc_idle_rate,0.98
rxb_bank,bench_slowready_port_gbps,489.6
rxb_bank,bench_throughput_gbps,542.6
rxb_bank,cell_area_um2,3991.87
rxb_bank,core_area_um2,21849
rxb_bank,die_area_um2,21947
rxb_bank,die_aspect,1.5
rxb_bank,excepted_endpoints,0
rxb_bank,exceptions,2
rxb_bank,hold_slack_ns,0.006738
rxb_bank,period_ns,0.941
rxb_bank,power_mw,32.2525
rxb_bank,setup_slack_ns,0.042736
rxb_bank,synth_cells,15492
rxb_bank,timed_endpoints,20153
rxb_bank,wire_length_um,509314
rxb_top,bench_bound_cycles,11
rxb_top,bench_busy_end_ns,3816.7
rxb_top,bench_busy_start_ns,43.286
rxb_top,bench_cycles,5710
rxb_top,bench_idle_end_ns,5233.84
rxb_top,bench_idle_latency_cycles,11
rxb_top,bench_idle_start_ns,3822.34
rxb_top,bench_single_vc_busy_rate,0.959
rxb_top,bench_single_vc_idle_rate,0.98
rxb_top,bench_slowready_port_gbps,489.6
rxb_top,bench_throughput_gbps,542.6
rxb_top,cell_area_um2,10946.3
rxb_top,core_area_um2,247260
rxb_top,die_area_um2,247260
rxb_top,excepted_endpoints,44
rxb_top,exceptions,4
rxb_top,hold_slack_ns,0.003369
rxb_top,max_delays_ns,0.941
rxb_top,period_ns,0.941
rxb_top,power_mw,289.169
rxb_top,setup_slack_ns,0.008536
rxb_top,synth_cells,39184
rxb_top,timed_endpoints,96910
rxb_top,wire_length_um,2.03216e+06
