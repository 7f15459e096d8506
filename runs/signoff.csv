name,figure,value
ssbic,bench_cycles,12221
ssbic,bench_samples_per_cycle,32
ssbic,bench_traffic_end_ns,9336.1
ssbic,bench_traffic_start_ns,671.4
ssbic,cell_area_um2,2808.6
ssbic,core_area_um2,87892
ssbic,die_area_um2,89177.6
ssbic,excepted_endpoints,1084
ssbic,exceptions,12
ssbic,hold_slack_ns,0.014609
ssbic,max_delays_ns,0.709
ssbic,period_ns,0.709
ssbic,power_mw,302.106
ssbic,setup_slack_ns,0.010705
ssbic,synth_cells,11876
ssbic,throughput_gsps,45.134
ssbic,timed_endpoints,26390
ssbic,wire_length_um,425825
ssbic_eco1,bench_cycles,12221
ssbic_eco1,bench_samples_per_cycle,32
ssbic_eco1,bench_traffic_end_ns,9336.1
ssbic_eco1,bench_traffic_start_ns,671.4
ssbic_eco1,cell_area_um2,2896.38
ssbic_eco1,core_area_um2,87892
ssbic_eco1,die_area_um2,89177.6
ssbic_eco1,excepted_endpoints,1076
ssbic_eco1,exceptions,12
ssbic_eco1,hold_slack_ns,0.011778
ssbic_eco1,max_delays_ns,0.709
ssbic_eco1,period_ns,0.709
ssbic_eco1,power_mw,302.944
ssbic_eco1,setup_slack_ns,0.013218
ssbic_eco1,synth_cells,11816
ssbic_eco1,throughput_gsps,45.134
ssbic_eco1,timed_endpoints,26046
ssbic_eco1,wire_length_um,427401
ssbic_i2,bench_cycles,12221
ssbic_i2,bench_samples_per_cycle,32
ssbic_i2,bench_traffic_end_ns,9314.8
ssbic_i2,bench_traffic_start_ns,650.2
ssbic_i2,cell_area_um2,2454.91
ssbic_i2,core_area_um2,71146.9
ssbic_i2,die_area_um2,72308.3
ssbic_i2,excepted_endpoints,836
ssbic_i2,exceptions,12
ssbic_i2,hold_slack_ns,0.013201
ssbic_i2,max_delays_ns,0.709
ssbic_i2,period_ns,0.709
ssbic_i2,power_mw,157.487
ssbic_i2,setup_slack_ns,0.013215
ssbic_i2,synth_cells,11359
ssbic_i2,throughput_gsps,45.134
ssbic_i2,timed_endpoints,18282
ssbic_i2,wire_length_um,246671
ssbic_i2_eco1,bench_cycles,12221
ssbic_i2_eco1,bench_samples_per_cycle,32
ssbic_i2_eco1,bench_traffic_end_ns,9314.8
ssbic_i2_eco1,bench_traffic_start_ns,650.2
ssbic_i2_eco1,cell_area_um2,2346.49
ssbic_i2_eco1,core_area_um2,71146.9
ssbic_i2_eco1,die_area_um2,72308.3
ssbic_i2_eco1,excepted_endpoints,828
ssbic_i2_eco1,exceptions,12
ssbic_i2_eco1,hold_slack_ns,0.013947
ssbic_i2_eco1,max_delays_ns,0.709
ssbic_i2_eco1,period_ns,0.709
ssbic_i2_eco1,power_mw,156.953
ssbic_i2_eco1,setup_slack_ns,0.011956
ssbic_i2_eco1,synth_cells,11031
ssbic_i2_eco1,throughput_gsps,45.134
ssbic_i2_eco1,timed_endpoints,17938
ssbic_i2_eco1,wire_length_um,246651
ssbic_tile,cell_area_um2,2878.16
ssbic_tile,core_area_um2,3856.41
ssbic_tile,die_area_um2,3991.71
ssbic_tile,excepted_endpoints,0
ssbic_tile,exceptions,1
ssbic_tile,hold_slack_ns,0.0076
ssbic_tile,period_ns,0.709
ssbic_tile,power_mw,17.5893
ssbic_tile,setup_slack_ns,0.006547
ssbic_tile,synth_cells,15691
ssbic_tile,timed_endpoints,13868
ssbic_tile,wire_length_um,81341.4
