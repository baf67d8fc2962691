name,figure,value
ecc_frame,bench_frame_cycles,636.7
ecc_frame,bench_latency_idle_cycles,264
ecc_frame,bench_latency_workload_cycles,262.8
ecc_frame,bench_latency_workload_max_cycles,270
ecc_frame,cell_area_um2,7139.23
ecc_frame,core_area_um2,19317.9
ecc_frame,die_area_um2,19317.9
ecc_frame,excepted_endpoints,0
ecc_frame,exceptions,4
ecc_frame,hold_slack_ns,0.008497
ecc_frame,period_ns,1
ecc_frame,power_mw,35.5269
ecc_frame,setup_slack_ns,0.006323
ecc_frame,synth_cells,35269
ecc_frame,timed_endpoints,44196
ecc_frame,wire_length_um,342618
ecc_frame_1200,bench_frame_cycles,636.7
ecc_frame_1200,bench_latency_idle_cycles,264
ecc_frame_1200,bench_latency_workload_cycles,262.7
ecc_frame_1200,bench_latency_workload_max_cycles,270
ecc_frame_1200,cell_area_um2,7046.63
ecc_frame_1200,core_area_um2,19317.9
ecc_frame_1200,die_area_um2,19317.9
ecc_frame_1200,excepted_endpoints,0
ecc_frame_1200,exceptions,4
ecc_frame_1200,hold_slack_ns,0.005653
ecc_frame_1200,period_ns,0.833
ecc_frame_1200,power_mw,42.6187
ecc_frame_1200,setup_slack_ns,0.027365
ecc_frame_1200,synth_cells,35335
ecc_frame_1200,timed_endpoints,44196
ecc_frame_1200,wire_length_um,336696
ecc_lane,bench_frame_cycles,636.7
ecc_lane,bench_latency_idle_cycles,264
ecc_lane,bench_latency_workload_cycles,262.8
ecc_lane,bench_latency_workload_max_cycles,270
ecc_lane,cell_area_um2,2021.75
ecc_lane,core_area_um2,7652.75
ecc_lane,die_area_um2,7652.75
ecc_lane,excepted_endpoints,0
ecc_lane,exceptions,4
ecc_lane,hold_slack_ns,0.006701
ecc_lane,period_ns,1
ecc_lane,power_mw,23.9839
ecc_lane,setup_slack_ns,0.01973
ecc_lane,synth_cells,13358
ecc_lane,timed_endpoints,8980
ecc_lane,wire_length_um,105918
ecc_lane_1200,bench_frame_cycles,636.7
ecc_lane_1200,bench_latency_idle_cycles,264
ecc_lane_1200,bench_latency_workload_cycles,262.7
ecc_lane_1200,bench_latency_workload_max_cycles,270
ecc_lane_1200,cell_area_um2,2039.83
ecc_lane_1200,core_area_um2,7652.75
ecc_lane_1200,die_area_um2,7652.75
ecc_lane_1200,excepted_endpoints,0
ecc_lane_1200,exceptions,4
ecc_lane_1200,hold_slack_ns,0.005907
ecc_lane_1200,period_ns,0.833
ecc_lane_1200,power_mw,28.6769
ecc_lane_1200,setup_slack_ns,0.024279
ecc_lane_1200,synth_cells,13592
ecc_lane_1200,timed_endpoints,8980
ecc_lane_1200,wire_length_um,105672
ecc_top,bench_frame_cycles,636.7
ecc_top,bench_latency_idle_cycles,264
ecc_top,bench_latency_workload_cycles,262.8
ecc_top,bench_latency_workload_max_cycles,270
ecc_top,cell_area_um2,816.67
ecc_top,core_area_um2,62272.7
ecc_top,die_area_um2,62433.2
ecc_top,excepted_endpoints,856
ecc_top,exceptions,11
ecc_top,hold_slack_ns,0.007642
ecc_top,max_delays_ns,11
ecc_top,period_ns,1
ecc_top,power_mw,133.473
ecc_top,setup_slack_ns,0.085389
ecc_top,synth_cells,3182
ecc_top,timed_endpoints,7289
ecc_top,wire_length_um,61323.1
ecc_top_1200,bench_frame_cycles,636.7
ecc_top_1200,bench_latency_idle_cycles,264
ecc_top_1200,bench_latency_workload_cycles,262.7
ecc_top_1200,bench_latency_workload_max_cycles,270
ecc_top_1200,cell_area_um2,865.542
ecc_top_1200,core_area_um2,62272.7
ecc_top_1200,die_area_um2,62433.2
ecc_top_1200,excepted_endpoints,856
ecc_top_1200,exceptions,11
ecc_top_1200,hold_slack_ns,0.004646
ecc_top_1200,max_delays_ns,10.833
ecc_top_1200,period_ns,0.833
ecc_top_1200,power_mw,160.039
ecc_top_1200,setup_slack_ns,0.002265
ecc_top_1200,synth_cells,3200
ecc_top_1200,timed_endpoints,7289
ecc_top_1200,wire_length_um,64555.7
ecc_top_reset_gate,bench_frame_cycles,636.7
ecc_top_reset_gate,bench_latency_idle_cycles,264
ecc_top_reset_gate,bench_latency_workload_cycles,262.8
ecc_top_reset_gate,bench_latency_workload_max_cycles,270
ecc_top_reset_gate,cell_area_um2,804.743
ecc_top_reset_gate,core_area_um2,62272.7
ecc_top_reset_gate,die_area_um2,62433.2
ecc_top_reset_gate,excepted_endpoints,874
ecc_top_reset_gate,exceptions,11
ecc_top_reset_gate,hold_slack_ns,0.005524
ecc_top_reset_gate,max_delays_ns,11
ecc_top_reset_gate,period_ns,1
ecc_top_reset_gate,power_mw,133.563
ecc_top_reset_gate,setup_slack_ns,0.023884
ecc_top_reset_gate,synth_cells,3187
ecc_top_reset_gate,timed_endpoints,7281
ecc_top_reset_gate,wire_length_um,62222.8
