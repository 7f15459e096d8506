name,figure,value
ssbic,bench_cycles,13419
ssbic,bench_samples_per_cycle,32
ssbic,bench_traffic_end_ns,10206.1
ssbic,bench_traffic_start_ns,692
ssbic,cell_area_um2,2741.21
ssbic,core_area_um2,85091.7
ssbic,die_area_um2,86356.8
ssbic,excepted_endpoints,1076
ssbic,exceptions,12
ssbic,hold_slack_ns,0.011129
ssbic,max_delays_ns,0.709
ssbic,period_ns,0.709
ssbic,power_mw,303.172
ssbic,setup_slack_ns,0.006441
ssbic,synth_cells,11780
ssbic,throughput_gsps,45.134
ssbic,timed_endpoints,25992
ssbic,wire_length_um,421117
ssbic_i2,bench_cycles,13419
ssbic_i2,bench_samples_per_cycle,32
ssbic_i2,bench_traffic_end_ns,10184.8
ssbic_i2,bench_traffic_start_ns,670.7
ssbic_i2,cell_area_um2,2395.2
ssbic_i2,core_area_um2,68953.6
ssbic_i2,die_area_um2,70096.8
ssbic_i2,excepted_endpoints,828
ssbic_i2,exceptions,12
ssbic_i2,hold_slack_ns,0.014673
ssbic_i2,max_delays_ns,0.709
ssbic_i2,period_ns,0.709
ssbic_i2,power_mw,157.821
ssbic_i2,setup_slack_ns,0.011934
ssbic_i2,synth_cells,11214
ssbic_i2,throughput_gsps,45.134
ssbic_i2,timed_endpoints,17888
ssbic_i2,wire_length_um,239882
ssbic_tile,cell_area_um2,2862.83
ssbic_tile,core_area_um2,3723.44
ssbic_tile,die_area_um2,3856.41
ssbic_tile,excepted_endpoints,0
ssbic_tile,exceptions,1
ssbic_tile,hold_slack_ns,0.005791
ssbic_tile,period_ns,0.709
ssbic_tile,power_mw,17.6432
ssbic_tile,setup_slack_ns,0.002092
ssbic_tile,synth_cells,15691
ssbic_tile,timed_endpoints,13836
ssbic_tile,wire_length_um,78715.7
