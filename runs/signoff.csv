name,figure,value
cre_slice,bench_accumulate_latency_cycles,8
cre_slice,bench_lockstep_latency_cycles,14
cre_slice,bench_rx_beats_per_kcycle,1000
cre_slice,cell_area_um2,4845.12
cre_slice,core_area_um2,13711.6
cre_slice,die_area_um2,13939.1
cre_slice,excepted_endpoints,0
cre_slice,exceptions,1
cre_slice,hold_slack_ns,0.00749
cre_slice,period_ns,1.25
cre_slice,power_mw,64.4096
cre_slice,setup_slack_ns,0.035185
cre_slice,synth_cells,30834
cre_slice,timed_endpoints,25636
cre_slice,wire_length_um,232639
cre_top,bench_rx_beats_per_kcycle,1000
cre_top,cell_area_um2,9213.95
cre_top,core_area_um2,151655
cre_top,die_area_um2,152682
cre_top,excepted_endpoints,248
cre_top,exceptions,11
cre_top,hold_slack_ns,0.001642
cre_top,max_delays_ns,1.25
cre_top,period_ns,1.25
cre_top,power_mw,523.846
cre_top,setup_slack_ns,0.021961
cre_top,synth_cells,46303
cre_top,timed_endpoints,69037
cre_top,wire_length_um,495528
