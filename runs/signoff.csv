name,figure,value
hcm_partition,bench_hits_per_kcycle,1000
hcm_partition,bench_lanes,2
hcm_partition,bench_latency_max_cycles,19
hcm_partition,cell_area_um2,251552
hcm_partition,core_area_um2,1.49837e+06
hcm_partition,die_area_um2,1.5296e+06
hcm_partition,excepted_endpoints,0
hcm_partition,exceptions,4
hcm_partition,hold_slack_ns,0.078473
hcm_partition,period_ns,8.51
hcm_partition,power_mw,24.5782
hcm_partition,setup_slack_ns,1.12653
hcm_partition,synth_cells,8353
hcm_partition,timed_endpoints,11428
hcm_partition,wire_length_um,934363
hcm_top,bench_hits_per_kcycle,1000
hcm_top,bench_lanes,2
hcm_top,bench_latency_max_cycles,19
hcm_top,cell_area_um2,241103
hcm_top,core_area_um2,7.40034e+06
hcm_top,die_area_um2,7.66867e+06
hcm_top,excepted_endpoints,3070
hcm_top,exceptions,10
hcm_top,hits_per_kcycle_two_lanes,1000
hcm_top,hold_slack_ns,0.072105
hcm_top,max_delays_ns,24
hcm_top,period_ns,8.51
hcm_top,power_mw,117.044
hcm_top,setup_slack_ns,0.457275
hcm_top,synth_cells,5742
hcm_top,timed_endpoints,14251
hcm_top,wire_length_um,2.07163e+06
