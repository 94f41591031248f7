name,figure,value
dir_bank,bench_host_req_per_kcycle,1000
dir_bank,bench_m2s_latency_cycles,10
dir_bank,bench_mbist_cycles,2911
dir_bank,cell_area_um2,2711.0
dir_bank,core_area_um2,14941
dir_bank,die_area_um2,15473.9
dir_bank,excepted_endpoints,0
dir_bank,exceptions,4
dir_bank,hold_slack_ns,0.005431
dir_bank,period_ns,1.176
dir_bank,power_mw,23.7329
dir_bank,setup_slack_ns,0.023779
dir_bank,synth_cells,13385
dir_bank,timed_endpoints,24577
dir_bank,wire_length_um,135086.3
dir_top,bench_host_req_per_kcycle,1000
dir_top,bench_m2s_latency_cycles,10
dir_top,bench_mbist_cycles,2911
dir_top,cell_area_um2,2132.3
dir_top,core_area_um2,86929.6
dir_top,die_area_um2,87429.6
dir_top,excepted_endpoints,4696
dir_top,exceptions,15
dir_top,hold_slack_ns,0.005679
dir_top,max_delays_ns,16.176
dir_top,period_ns,1.176
dir_top,power_mw,111.075
dir_top,setup_slack_ns,0.066231
dir_top,synth_cells,7311
dir_top,timed_endpoints,18511
dir_top,wire_length_um,429478.3
dir_tracker,bench_host_req_per_kcycle,1000
dir_tracker,bench_m2s_latency_cycles,10
dir_tracker,bench_mbist_cycles,2911
dir_tracker,cell_area_um2,5702.24
dir_tracker,core_area_um2,9915.33
dir_tracker,die_area_um2,10350.6
dir_tracker,excepted_endpoints,0
dir_tracker,exceptions,4
dir_tracker,hold_slack_ns,0.007601
dir_tracker,period_ns,1.176
dir_tracker,power_mw,12.9577
dir_tracker,setup_slack_ns,0.004804
dir_tracker,synth_cells,35019
dir_tracker,timed_endpoints,46982
dir_tracker,wire_length_um,265189
