name,figure,value
tfb_lane_partition,bench_clocks_per_frame,3
tfb_lane_partition,bench_latency_clocks,9
tfb_lane_partition,cell_area_um2,112405
tfb_lane_partition,core_area_um2,181394
tfb_lane_partition,die_area_um2,191614
tfb_lane_partition,excepted_endpoints,0
tfb_lane_partition,exceptions,4
tfb_lane_partition,hold_slack_ns,0.139069
tfb_lane_partition,period_ns,8.316
tfb_lane_partition,power_mw,11.1701
tfb_lane_partition,setup_slack_ns,1.45612
tfb_lane_partition,synth_cells,6148
tfb_lane_partition,timed_endpoints,13106
tfb_lane_partition,wire_length_um,367374
tfb_top,bench_clocks_per_frame,3
tfb_top,bench_latency_clocks,9
tfb_top,cell_area_um2,617335
tfb_top,core_area_um2,6.54336e+06
tfb_top,die_area_um2,6.60283e+06
tfb_top,die_aspect_ratio,2.00004
tfb_top,excepted_endpoints,336
tfb_top,exceptions,10
tfb_top,hold_slack_ns,0.07437
tfb_top,max_delays_ns,52
tfb_top,period_ns,8.316
tfb_top,power_mw,193.424
tfb_top,setup_slack_ns,0.345089
tfb_top,synth_cells,42719
tfb_top,timed_endpoints,35692
tfb_top,wire_length_um,7.53572e+06
tfb_top_eco,bench_clocks_per_frame,3
tfb_top_eco,bench_latency_clocks,9
tfb_top_eco,cell_area_um2,609515
tfb_top_eco,core_area_um2,6.54336e+06
tfb_top_eco,die_area_um2,6.60283e+06
tfb_top_eco,die_aspect_ratio,2.00004
tfb_top_eco,excepted_endpoints,336
tfb_top_eco,exceptions,10
tfb_top_eco,hold_slack_ns,0.089622
tfb_top_eco,max_delays_ns,52
tfb_top_eco,period_ns,8.316
tfb_top_eco,power_mw,194.17
tfb_top_eco,setup_slack_ns,0.045304
tfb_top_eco,synth_cells,42680
tfb_top_eco,timed_endpoints,35050
tfb_top_eco,wire_length_um,7.57334e+06
