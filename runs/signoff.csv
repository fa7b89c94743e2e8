name,figure,value
xcf_partition,bench_cycles,8265
xcf_partition,bench_hashed_throughput_gbps,89.22
xcf_partition,bench_throughput_gbps,144.14
xcf_partition,cell_area_um2,3551.53
xcf_partition,core_area_um2,9130.91
xcf_partition,die_area_um2,9556.88
xcf_partition,excepted_endpoints,206
xcf_partition,exceptions,12
xcf_partition,hold_slack_ns,0.008293
xcf_partition,max_delays_ns,0.888
xcf_partition,period_ns,0.888
xcf_partition,power_mw,36.5036
xcf_partition,setup_slack_ns,0.01327
xcf_partition,synth_cells,20121
xcf_partition,timed_endpoints,15864
xcf_partition,wire_length_um,230697
xcf_top,bench_cycles,8265
xcf_top,bench_hashed_throughput_gbps,89.22
xcf_top,bench_throughput_gbps,144.14
xcf_top,cell_area_um2,6454.57
xcf_top,core_area_um2,137640
xcf_top,die_area_um2,138187
xcf_top,excepted_endpoints,214
xcf_top,exceptions,16
xcf_top,hold_slack_ns,0.006807
xcf_top,max_delays_ns,0.888
xcf_top,period_ns,0.888
xcf_top,power_mw,315.372
xcf_top,setup_slack_ns,0.027133
xcf_top,synth_cells,25095
xcf_top,timed_endpoints,39748
xcf_top,wire_length_um,690057
