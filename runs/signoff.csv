name,figure,value
cre_slice,bench_accumulate_latency_cycles,8
cre_slice,bench_lockstep_latency_cycles,14
cre_slice,bench_rx_beats_per_kcycle,1000
cre_slice,cell_area_um2,4841.86
cre_slice,core_area_um2,13473.7
cre_slice,die_area_um2,13699.3
cre_slice,excepted_endpoints,0
cre_slice,exceptions,2
cre_slice,hold_slack_ns,0.007621
cre_slice,period_ns,1.25
cre_slice,power_mw,64.4516
cre_slice,setup_slack_ns,0.092042
cre_slice,synth_cells,30901
cre_slice,timed_endpoints,20510
cre_slice,wire_length_um,235537
cre_top,bench_rx_beats_per_kcycle,1000
cre_top,cell_area_um2,7616.55
cre_top,core_area_um2,151655
cre_top,die_area_um2,152682
cre_top,excepted_endpoints,248
cre_top,exceptions,12
cre_top,hold_slack_ns,0.000817
cre_top,max_delays_ns,1.25
cre_top,period_ns,1.25
cre_top,power_mw,529.711
cre_top,setup_slack_ns,0.046091
cre_top,synth_cells,36447
cre_top,timed_endpoints,49092
cre_top,wire_length_um,434422
