name,figure,value
l2pc_part,bench_requests_per_cycle,2.73
l2pc_part,bench_snoop_latency,10
l2pc_part,bench_walk_cycles,256
l2pc_part,cell_area_um2,4533.26
l2pc_part,core_area_um2,13015.2
l2pc_part,die_area_um2,13107.8
l2pc_part,excepted_endpoints,0
l2pc_part,exceptions,2
l2pc_part,hold_slack_ns,-0.005632
l2pc_part,period_ns,0.938
l2pc_part,power_mw,22.5965
l2pc_part,setup_slack_ns,-0.039623
l2pc_part,synth_cells,28372
l2pc_part,timed_endpoints,19300
l2pc_part,wire_length_um,334700
l2pc_top,bench_requests_per_cycle,2.72
l2pc_top,bench_snoop_latency,10
l2pc_top,bench_walk_cycles,256
l2pc_top,cell_area_um2,4205.83
l2pc_top,core_area_um2,116026
l2pc_top,die_area_um2,116500
l2pc_top,excepted_endpoints,492
l2pc_top,exceptions,28
l2pc_top,hold_slack_ns,-0.005308
l2pc_top,max_delays_ns,13.438
l2pc_top,period_ns,0.938
l2pc_top,power_mw,192.09
l2pc_top,setup_slack_ns,-0.026423
l2pc_top,synth_cells,27032
l2pc_top,timed_endpoints,23278
l2pc_top,wire_length_um,294370
