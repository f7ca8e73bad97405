name,figure,value
ballarat_dpd,bench_latency_cycles,8
ballarat_dpd,bench_samples_per_cycle,1
ballarat_dpd,cell_area_um2,7939.85
ballarat_dpd,core_area_um2,23508.1
ballarat_dpd,die_area_um2,24193.1
ballarat_dpd,excepted_endpoints,934
ballarat_dpd,exceptions,11
ballarat_dpd,hold_slack_ns,0.012667
ballarat_dpd,latency_spread_cycles,0
ballarat_dpd,max_delays_ns,10.889
ballarat_dpd,multicycles,3
ballarat_dpd,period_ns,0.889
ballarat_dpd,power_mw,73.7503
ballarat_dpd,setup_slack_ns,0.02693
ballarat_dpd,synth_cells,50225
ballarat_dpd,timed_endpoints,37485
ballarat_dpd,wire_length_um,321049
ballarat_dpd_1250,bench_latency_cycles,8
ballarat_dpd_1250,bench_samples_per_cycle,1
ballarat_dpd_1250,cell_area_um2,8276.16
ballarat_dpd_1250,core_area_um2,23508.1
ballarat_dpd_1250,die_area_um2,24193.1
ballarat_dpd_1250,excepted_endpoints,934
ballarat_dpd_1250,exceptions,11
ballarat_dpd_1250,hold_slack_ns,0.012665
ballarat_dpd_1250,latency_spread_cycles,0
ballarat_dpd_1250,max_delays_ns,10.8
ballarat_dpd_1250,multicycles,3
ballarat_dpd_1250,period_ns,0.8
ballarat_dpd_1250,power_mw,84.0191
ballarat_dpd_1250,setup_slack_ns,0.021793
ballarat_dpd_1250,synth_cells,53274
ballarat_dpd_1250,timed_endpoints,37485
ballarat_dpd_1250,wire_length_um,306876
ballarat_dpd_eco1,bench_latency_cycles,8
ballarat_dpd_eco1,bench_samples_per_cycle,1
ballarat_dpd_eco1,cell_area_um2,7962.5
ballarat_dpd_eco1,core_area_um2,23508.1
ballarat_dpd_eco1,die_area_um2,24193.1
ballarat_dpd_eco1,excepted_endpoints,944
ballarat_dpd_eco1,exceptions,11
ballarat_dpd_eco1,hold_slack_ns,0.012667
ballarat_dpd_eco1,latency_spread_cycles,0
ballarat_dpd_eco1,max_delays_ns,10.889
ballarat_dpd_eco1,multicycles,3
ballarat_dpd_eco1,period_ns,0.889
ballarat_dpd_eco1,power_mw,73.8121
ballarat_dpd_eco1,setup_slack_ns,0.026919
ballarat_dpd_eco1,synth_cells,50288
ballarat_dpd_eco1,timed_endpoints,37655
ballarat_dpd_eco1,wire_length_um,322685
ballarat_dpd_k3,bench_latency_cycles,8
ballarat_dpd_k3,bench_samples_per_cycle,1
ballarat_dpd_k3,cell_area_um2,6547.29
ballarat_dpd_k3,core_area_um2,19612.7
ballarat_dpd_k3,die_area_um2,20238.5
ballarat_dpd_k3,excepted_endpoints,822
ballarat_dpd_k3,exceptions,11
ballarat_dpd_k3,hold_slack_ns,0.012671
ballarat_dpd_k3,latency_spread_cycles,0
ballarat_dpd_k3,max_delays_ns,10.889
ballarat_dpd_k3,multicycles,3
ballarat_dpd_k3,period_ns,0.889
ballarat_dpd_k3,power_mw,61.3275
ballarat_dpd_k3,setup_slack_ns,0.025512
ballarat_dpd_k3,synth_cells,40504
ballarat_dpd_k3,timed_endpoints,31790
ballarat_dpd_k3,wire_length_um,249811
ballarat_dpd_k3_eco2,bench_latency_cycles,8
ballarat_dpd_k3_eco2,bench_samples_per_cycle,1
ballarat_dpd_k3_eco2,cell_area_um2,6547.29
ballarat_dpd_k3_eco2,core_area_um2,19612.7
ballarat_dpd_k3_eco2,die_area_um2,20238.5
ballarat_dpd_k3_eco2,excepted_endpoints,824
ballarat_dpd_k3_eco2,exceptions,11
ballarat_dpd_k3_eco2,hold_slack_ns,0.012671
ballarat_dpd_k3_eco2,latency_spread_cycles,0
ballarat_dpd_k3_eco2,max_delays_ns,10.889
ballarat_dpd_k3_eco2,multicycles,3
ballarat_dpd_k3_eco2,period_ns,0.889
ballarat_dpd_k3_eco2,power_mw,61.3289
ballarat_dpd_k3_eco2,setup_slack_ns,0.025512
ballarat_dpd_k3_eco2,synth_cells,40695
ballarat_dpd_k3_eco2,timed_endpoints,31805
ballarat_dpd_k3_eco2,wire_length_um,250091
