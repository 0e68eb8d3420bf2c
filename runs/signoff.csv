name,figure,value
rxeq,bench_cycles,3267
rxeq,bench_decisions_per_cycle,512
rxeq,bench_latency_cycles,7
rxeq,bench_steady_from_ns,32
rxeq,bench_steady_to_ns,4056
rxeq,cell_area_um2,4751.21
rxeq,core_area_um2,185540
rxeq,die_area_um2,188341
rxeq,excepted_endpoints,1264
rxeq,exceptions,8
rxeq,hold_slack_ns,0.004961
rxeq,max_delays_ns,1.2412
rxeq,period_ns,1.2412
rxeq,power_mw,280.908
rxeq,setup_slack_ns,0.024716
rxeq,synth_cells,26629
rxeq,throughput_gbps,412.504
rxeq,timed_endpoints,29668
rxeq,wire_length_um,399487
rxeq-clk,bench_cycles,3267
rxeq-clk,bench_decisions_per_cycle,512
rxeq-clk,bench_latency_cycles,7
rxeq-clk,bench_steady_from_ns,32
rxeq-clk,bench_steady_to_ns,4056
rxeq-clk,cell_area_um2,4751.21
rxeq-clk,core_area_um2,185540
rxeq-clk,die_area_um2,188341
rxeq-clk,excepted_endpoints,1264
rxeq-clk,exceptions,8
rxeq-clk,hold_slack_ns,0.004092
rxeq-clk,max_delays_ns,1.2412
rxeq-clk,period_ns,1.2412
rxeq-clk,power_mw,275.31
rxeq-clk,setup_slack_ns,0.005008
rxeq-clk,synth_cells,26629
rxeq-clk,throughput_gbps,412.504
rxeq-clk,timed_endpoints,29668
rxeq-clk,wire_length_um,399526
rxeq-drop,bench_cycles,3267
rxeq-drop,bench_decisions_per_cycle,512
rxeq-drop,bench_latency_cycles,7
rxeq-drop,bench_steady_from_ns,32
rxeq-drop,bench_steady_to_ns,4056
rxeq-drop,cell_area_um2,4751.36
rxeq-drop,core_area_um2,185540
rxeq-drop,die_area_um2,188341
rxeq-drop,excepted_endpoints,1264
rxeq-drop,exceptions,8
rxeq-drop,hold_slack_ns,0.003518
rxeq-drop,max_delays_ns,1.2412
rxeq-drop,period_ns,1.2412
rxeq-drop,power_mw,275.311
rxeq-drop,setup_slack_ns,0.003867
rxeq-drop,synth_cells,26581
rxeq-drop,throughput_gbps,412.504
rxeq-drop,timed_endpoints,29668
rxeq-drop,wire_length_um,399675
rxeq-lkg,bench_cycles,3267
rxeq-lkg,bench_decisions_per_cycle,512
rxeq-lkg,bench_latency_cycles,7
rxeq-lkg,bench_steady_from_ns,32
rxeq-lkg,bench_steady_to_ns,4056
rxeq-lkg,cell_area_um2,4751.21
rxeq-lkg,core_area_um2,185540
rxeq-lkg,die_area_um2,188341
rxeq-lkg,excepted_endpoints,1264
rxeq-lkg,exceptions,8
rxeq-lkg,hold_slack_ns,0.00867
rxeq-lkg,max_delays_ns,1.2412
rxeq-lkg,period_ns,1.2412
rxeq-lkg,power_mw,275.326
rxeq-lkg,setup_slack_ns,0.005006
rxeq-lkg,synth_cells,26629
rxeq-lkg,throughput_gbps,412.504
rxeq-lkg,timed_endpoints,29668
rxeq-lkg,wire_length_um,399487
rxeq_tile,bench_cycles,2432
rxeq_tile,bench_decisions_per_cycle,32
rxeq_tile,bench_latency_cycles,7
rxeq_tile,bench_steady_from_ns,11
rxeq_tile,bench_steady_to_ns,3019
rxeq_tile,cell_area_um2,4530.56
rxeq_tile,core_area_um2,8301.97
rxeq_tile,die_area_um2,8330.9
rxeq_tile,excepted_endpoints,0
rxeq_tile,exceptions,2
rxeq_tile,hold_slack_ns,0.010003
rxeq_tile,lane_rate_gbd,25.7815
rxeq_tile,period_ns,1.2412
rxeq_tile,power_mw,16.7561
rxeq_tile,setup_slack_ns,0.031743
rxeq_tile,synth_cells,32537
rxeq_tile,timed_endpoints,14938
rxeq_tile,wire_length_um,167216
rxeq_tile-lkg,bench_cycles,2432
rxeq_tile-lkg,bench_decisions_per_cycle,32
rxeq_tile-lkg,bench_latency_cycles,7
rxeq_tile-lkg,bench_steady_from_ns,11
rxeq_tile-lkg,bench_steady_to_ns,3019
rxeq_tile-lkg,cell_area_um2,4530.56
rxeq_tile-lkg,core_area_um2,8301.97
rxeq_tile-lkg,die_area_um2,8330.9
rxeq_tile-lkg,excepted_endpoints,0
rxeq_tile-lkg,exceptions,2
rxeq_tile-lkg,hold_slack_ns,0.010295
rxeq_tile-lkg,lane_rate_gbd,25.7815
rxeq_tile-lkg,period_ns,1.2412
rxeq_tile-lkg,power_mw,16.4233
rxeq_tile-lkg,setup_slack_ns,8.6e-05
rxeq_tile-lkg,synth_cells,32537
rxeq_tile-lkg,timed_endpoints,14938
rxeq_tile-lkg,wire_length_um,167216
