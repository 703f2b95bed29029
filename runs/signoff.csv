name,figure,value
hcm_partition,bench_hits_per_kcycle,1000
hcm_partition,bench_lanes,2
hcm_partition,bench_latency_max_cycles,19
hcm_partition,cell_area_um2,242709
hcm_partition,core_area_um2,1.49837e+06
hcm_partition,die_area_um2,1.5296e+06
hcm_partition,excepted_endpoints,0
hcm_partition,exceptions,4
hcm_partition,hold_slack_ns,0.07291
hcm_partition,period_ns,8.51
hcm_partition,power_mw,32.1156
hcm_partition,setup_slack_ns,1.94046
hcm_partition,synth_cells,8285
hcm_partition,timed_endpoints,11026
hcm_partition,wire_length_um,883216
