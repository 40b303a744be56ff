name,figure,value
tau_tile,bench_event_cycles,336
tau_tile,bench_latency_cycles,367
tau_tile,cell_area_um2,4495.71
tau_tile,core_area_um2,7749.2
tau_tile,die_area_um2,8161.82
tau_tile,excepted_endpoints,0
tau_tile,exceptions,2
tau_tile,hold_slack_ns,0.008473
tau_tile,period_ns,0.891
tau_tile,power_mw,10.7461
tau_tile,setup_slack_ns,0.004913
tau_tile,synth_cells,27357
tau_tile,timed_endpoints,19870
tau_tile,wire_length_um,236906
tau_top,bench_event_cycles,336
tau_top,bench_latency_cycles,367
tau_top,cell_area_um2,4024.55
tau_top,core_area_um2,128222
tau_top,die_area_um2,129080
tau_top,excepted_endpoints,8
tau_top,exceptions,10
tau_top,hold_slack_ns,0.002103
tau_top,max_delays_ns,0.891
tau_top,period_ns,0.891
tau_top,power_mw,125.05
tau_top,setup_slack_ns,0.012734
tau_top,synth_cells,18640
tau_top,timed_endpoints,25086
tau_top,wire_length_um,457768
