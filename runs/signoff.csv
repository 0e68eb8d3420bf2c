name,figure,value
rxeq_tile,bench_cycles,2432
rxeq_tile,bench_decisions_per_cycle,32
rxeq_tile,bench_latency_cycles,7
rxeq_tile,bench_steady_from_ns,11
rxeq_tile,bench_steady_to_ns,3019
rxeq_tile,cell_area_um2,4530.82
rxeq_tile,core_area_um2,8301.97
rxeq_tile,die_area_um2,8330.9
rxeq_tile,excepted_endpoints,0
rxeq_tile,exceptions,2
rxeq_tile,hold_slack_ns,0.010008
rxeq_tile,lane_rate_gbd,25.7815
rxeq_tile,period_ns,1.2412
rxeq_tile,power_mw,16.7707
rxeq_tile,setup_slack_ns,0.031337
rxeq_tile,synth_cells,32537
rxeq_tile,timed_endpoints,14938
rxeq_tile,wire_length_um,167527
