name,figure,value
hcm_partition,bench_hits_per_kcycle,1000
hcm_partition,bench_lanes,2
hcm_partition,bench_latency_max_cycles,19
hcm_partition,cell_area_um2,245973
hcm_partition,core_area_um2,1.49837e+06
hcm_partition,die_area_um2,1.5296e+06
hcm_partition,excepted_endpoints,0
hcm_partition,exceptions,4
hcm_partition,hold_slack_ns,0.082091
hcm_partition,period_ns,8.51
hcm_partition,power_mw,32.4713
hcm_partition,setup_slack_ns,2.00411
hcm_partition,synth_cells,8335
hcm_partition,timed_endpoints,11026
hcm_partition,wire_length_um,984677
hcm_top,bench_hits_per_kcycle,1000
hcm_top,bench_lanes,2
hcm_top,bench_latency_max_cycles,19
hcm_top,cell_area_um2,222797
hcm_top,core_area_um2,7.40034e+06
hcm_top,die_area_um2,7.66867e+06
hcm_top,excepted_endpoints,2952
hcm_top,exceptions,10
hcm_top,hits_per_kcycle_two_lanes,1000
hcm_top,hold_slack_ns,0.051916
hcm_top,max_delays_ns,24
hcm_top,period_ns,8.51
hcm_top,power_mw,150.239
hcm_top,setup_slack_ns,0.44917
hcm_top,synth_cells,5216
hcm_top,timed_endpoints,13921
hcm_top,wire_length_um,1.95219e+06
