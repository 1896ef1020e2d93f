name,figure,value
tcf_bank,bench_frame_cycles,1.18634e+06
tcf_bank,bench_latency_cycles,8
tcf_bank,bench_latency_spread_cycles,0
tcf_bank,bench_total_cycles,15632
tcf_bank,cell_area_um2,1112.19
tcf_bank,core_area_um2,6058.84
tcf_bank,die_area_um2,6383.65
tcf_bank,excepted_endpoints,0
tcf_bank,exceptions,1
tcf_bank,hold_slack_ns,0.009757
tcf_bank,period_ns,1.25
tcf_bank,power_mw,26.5828
tcf_bank,setup_slack_ns,0.079391
tcf_bank,synth_cells,7808
tcf_bank,timed_endpoints,4924
tcf_bank,wire_length_um,81646.7
tcf_bank_eco,bench_frame_cycles,1.18634e+06
tcf_bank_eco,bench_latency_cycles,8
tcf_bank_eco,bench_latency_spread_cycles,0
tcf_bank_eco,bench_total_cycles,15632
tcf_bank_eco,cell_area_um2,1125.24
tcf_bank_eco,core_area_um2,6058.84
tcf_bank_eco,die_area_um2,6383.65
tcf_bank_eco,eco_cells_added_and_moved,109
tcf_bank_eco,excepted_endpoints,0
tcf_bank_eco,exceptions,1
tcf_bank_eco,hold_slack_ns,0.006843
tcf_bank_eco,period_ns,1.25
tcf_bank_eco,power_mw,26.605
tcf_bank_eco,setup_slack_ns,0.028337
tcf_bank_eco,synth_cells,7833
tcf_bank_eco,timed_endpoints,4928
tcf_bank_eco,wire_length_um,82968.2
tcf_top,bench_frame_cycles,1.18634e+06
tcf_top,bench_latency_cycles,8
tcf_top,bench_latency_spread_cycles,0
tcf_top,bench_total_cycles,15632
tcf_top,cell_area_um2,2853.39
tcf_top,core_area_um2,55333.5
tcf_top,die_area_um2,60537.1
tcf_top,excepted_endpoints,376
tcf_top,exceptions,11
tcf_top,hold_slack_ns,0.003027
tcf_top,max_delays_ns,2.25
tcf_top,period_ns,1.25
tcf_top,power_mw,122.383
tcf_top,setup_slack_ns,0.00648
tcf_top,synth_cells,15067
tcf_top,timed_endpoints,11900
tcf_top,wire_length_um,243708
tcf_top_eco,bench_frame_cycles,1.18634e+06
tcf_top_eco,bench_latency_cycles,8
tcf_top_eco,bench_latency_spread_cycles,0
tcf_top_eco,bench_total_cycles,15632
tcf_top_eco,cell_area_um2,2853.39
tcf_top_eco,core_area_um2,55333.5
tcf_top_eco,die_area_um2,60537.1
tcf_top_eco,eco_cells_added_and_moved,0
tcf_top_eco,excepted_endpoints,376
tcf_top_eco,exceptions,11
tcf_top_eco,hold_slack_ns,0.003027
tcf_top_eco,max_delays_ns,2.25
tcf_top_eco,period_ns,1.25
tcf_top_eco,power_mw,122.472
tcf_top_eco,setup_slack_ns,0.00648
tcf_top_eco,synth_cells,15067
tcf_top_eco,timed_endpoints,11908
tcf_top_eco,wire_length_um,243708
tcf_top_eco_metal,bench_frame_cycles,1.18634e+06
tcf_top_eco_metal,bench_latency_cycles,8
tcf_top_eco_metal,bench_latency_spread_cycles,0
tcf_top_eco_metal,bench_total_cycles,15632
tcf_top_eco_metal,cell_area_um2,2853.39
tcf_top_eco_metal,core_area_um2,55333.5
tcf_top_eco_metal,die_area_um2,60537.1
tcf_top_eco_metal,excepted_endpoints,376
tcf_top_eco_metal,exceptions,13
tcf_top_eco_metal,hold_slack_ns,0.002975
tcf_top_eco_metal,max_delays_ns,2.25
tcf_top_eco_metal,metal_cells_added_and_moved,0
tcf_top_eco_metal,period_ns,1.25
tcf_top_eco_metal,power_mw,122.473
tcf_top_eco_metal,setup_slack_ns,0.00648
tcf_top_eco_metal,synth_cells,14989
tcf_top_eco_metal,timed_endpoints,11912
tcf_top_eco_metal,wire_length_um,244090
tcf_top_metal,bench_frame_cycles,1.18634e+06
tcf_top_metal,bench_latency_cycles,8
tcf_top_metal,bench_latency_spread_cycles,0
tcf_top_metal,bench_total_cycles,15632
tcf_top_metal,cell_area_um2,2853.39
tcf_top_metal,core_area_um2,55333.5
tcf_top_metal,die_area_um2,60537.1
tcf_top_metal,excepted_endpoints,376
tcf_top_metal,exceptions,13
tcf_top_metal,hold_slack_ns,0.002975
tcf_top_metal,max_delays_ns,2.25
tcf_top_metal,metal_cells_added_and_moved,0
tcf_top_metal,period_ns,1.25
tcf_top_metal,power_mw,122.385
tcf_top_metal,setup_slack_ns,0.00648
tcf_top_metal,synth_cells,14989
tcf_top_metal,timed_endpoints,11904
tcf_top_metal,wire_length_um,244090
tcf_warp,bench_frame_cycles,1.18634e+06
tcf_warp,bench_latency_cycles,8
tcf_warp,bench_latency_spread_cycles,0
tcf_warp,bench_total_cycles,15632
tcf_warp,cell_area_um2,7807.71
tcf_warp,core_area_um2,16291.5
tcf_warp,die_area_um2,16864
tcf_warp,excepted_endpoints,0
tcf_warp,exceptions,1
tcf_warp,hold_slack_ns,0.006928
tcf_warp,period_ns,1.25
tcf_warp,power_mw,12.5427
tcf_warp,setup_slack_ns,0.01718
tcf_warp,synth_cells,55189
tcf_warp,timed_endpoints,18008
tcf_warp,wire_length_um,221730
