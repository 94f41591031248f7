name,figure,value
dir_bank,bench_host_req_per_kcycle,1000
dir_bank,bench_m2s_latency_cycles,10
dir_bank,bench_mbist_cycles,2911
dir_bank,cell_area_um2,2730.35
dir_bank,core_area_um2,14941
dir_bank,die_area_um2,15473.9
dir_bank,excepted_endpoints,0
dir_bank,exceptions,5
dir_bank,hold_slack_ns,-0.01259
dir_bank,period_ns,1.176
dir_bank,power_mw,23.7532
dir_bank,setup_slack_ns,-0.034696
dir_bank,synth_cells,13677
dir_bank,timed_endpoints,21340
dir_bank,wire_length_um,145531
