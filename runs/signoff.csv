name,figure,value
ssbic_tile,bench_cycles,13419
ssbic_tile,bench_samples_per_cycle,32
ssbic_tile,bench_traffic_end_ns,10206.1
ssbic_tile,bench_traffic_start_ns,692
ssbic_tile,cell_area_um2,2770.96
ssbic_tile,core_area_um2,3723.44
ssbic_tile,die_area_um2,3856.41
ssbic_tile,excepted_endpoints,0
ssbic_tile,exceptions,1
ssbic_tile,hold_slack_ns,0.007167
ssbic_tile,period_ns,0.709
ssbic_tile,power_mw,18.7529
ssbic_tile,setup_slack_ns,0.007161
ssbic_tile,synth_cells,15989
ssbic_tile,timed_endpoints,13748
ssbic_tile,wire_length_um,71326.9
