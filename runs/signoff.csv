name,figure,value
pnt,bench_block_cycles,256
pnt,bench_cycles,7017
pnt,bench_idle_end_ns,94768
pnt,bench_idle_start_ns,88328
pnt,bench_pass1_end_ns,2188
pnt,bench_pass1_latency_cycles,305
pnt,bench_pass1_start_ns,576
pnt,bench_workload_end_ns,47736
pnt,bench_workload_start_ns,41358
pnt,cell_area_um2,6951.82
pnt,core_area_um2,25718.5
pnt,die_area_um2,26459.2
pnt,excepted_endpoints,1342
pnt,exceptions,17
pnt,hold_slack_ns,0.008267
pnt,max_delays_ns,0.909
pnt,period_ns,0.909
pnt,power_mw,68.9572
pnt,setup_slack_ns,0.022729
pnt,synth_cells,39382
pnt,timed_endpoints,28466
pnt,wire_length_um,364842
pnt_1200,bench_block_cycles,256
pnt_1200,bench_cycles,7017
pnt_1200,bench_idle_end_ns,94768
pnt_1200,bench_idle_start_ns,88328
pnt_1200,bench_pass1_end_ns,2030
pnt_1200,bench_pass1_latency_cycles,305
pnt_1200,bench_pass1_start_ns,553
pnt_1200,bench_workload_end_ns,47202
pnt_1200,bench_workload_start_ns,41358
pnt_1200,cell_area_um2,7275.35
pnt_1200,core_area_um2,25718.5
pnt_1200,die_area_um2,26459.2
pnt_1200,excepted_endpoints,1342
pnt_1200,exceptions,17
pnt_1200,hold_slack_ns,0.008555
pnt_1200,max_delays_ns,0.833
pnt_1200,period_ns,0.833
pnt_1200,power_mw,76.2759
pnt_1200,setup_slack_ns,0.017506
pnt_1200,synth_cells,40923
pnt_1200,timed_endpoints,28466
pnt_1200,wire_length_um,375778
pnt_1200_eco1,bench_block_cycles,256
pnt_1200_eco1,bench_cycles,7017
pnt_1200_eco1,bench_idle_end_ns,94768
pnt_1200_eco1,bench_idle_start_ns,88328
pnt_1200_eco1,bench_pass1_end_ns,2030
pnt_1200_eco1,bench_pass1_latency_cycles,305
pnt_1200_eco1,bench_pass1_start_ns,553
pnt_1200_eco1,bench_workload_end_ns,47202
pnt_1200_eco1,bench_workload_start_ns,41358
pnt_1200_eco1,cell_area_um2,6938.93
pnt_1200_eco1,core_area_um2,25718.5
pnt_1200_eco1,die_area_um2,26459.2
pnt_1200_eco1,excepted_endpoints,1338
pnt_1200_eco1,exceptions,17
pnt_1200_eco1,hold_slack_ns,0.010443
pnt_1200_eco1,max_delays_ns,0.833
pnt_1200_eco1,period_ns,0.833
pnt_1200_eco1,power_mw,75.9021
pnt_1200_eco1,setup_slack_ns,0.010443
pnt_1200_eco1,synth_cells,41073
pnt_1200_eco1,timed_endpoints,28462
pnt_1200_eco1,wire_length_um,364446
pnt_1200_eco2,bench_block_cycles,256
pnt_1200_eco2,bench_cycles,7017
pnt_1200_eco2,bench_idle_end_ns,94768
pnt_1200_eco2,bench_idle_start_ns,88328
pnt_1200_eco2,bench_pass1_end_ns,2030
pnt_1200_eco2,bench_pass1_latency_cycles,305
pnt_1200_eco2,bench_pass1_start_ns,553
pnt_1200_eco2,bench_workload_end_ns,47202
pnt_1200_eco2,bench_workload_start_ns,41358
pnt_1200_eco2,cell_area_um2,7180.71
pnt_1200_eco2,core_area_um2,25718.5
pnt_1200_eco2,die_area_um2,26459.2
pnt_1200_eco2,excepted_endpoints,1342
pnt_1200_eco2,exceptions,17
pnt_1200_eco2,hold_slack_ns,0.00913
pnt_1200_eco2,max_delays_ns,0.833
pnt_1200_eco2,period_ns,0.833
pnt_1200_eco2,power_mw,75.6597
pnt_1200_eco2,setup_slack_ns,0.020316
pnt_1200_eco2,synth_cells,41010
pnt_1200_eco2,timed_endpoints,28466
pnt_1200_eco2,wire_length_um,369572
pnt_eco1,bench_block_cycles,256
pnt_eco1,bench_cycles,7017
pnt_eco1,bench_idle_end_ns,94768
pnt_eco1,bench_idle_start_ns,88328
pnt_eco1,bench_pass1_end_ns,2188
pnt_eco1,bench_pass1_latency_cycles,305
pnt_eco1,bench_pass1_start_ns,576
pnt_eco1,bench_workload_end_ns,47736
pnt_eco1,bench_workload_start_ns,41358
pnt_eco1,cell_area_um2,6763.75
pnt_eco1,core_area_um2,25718.5
pnt_eco1,die_area_um2,26459.2
pnt_eco1,excepted_endpoints,1338
pnt_eco1,exceptions,17
pnt_eco1,hold_slack_ns,0.00986
pnt_eco1,max_delays_ns,0.909
pnt_eco1,period_ns,0.909
pnt_eco1,power_mw,69.074
pnt_eco1,setup_slack_ns,0.020124
pnt_eco1,synth_cells,39304
pnt_eco1,timed_endpoints,28462
pnt_eco1,wire_length_um,364461
pnt_eco2,bench_block_cycles,256
pnt_eco2,bench_cycles,7017
pnt_eco2,bench_idle_end_ns,94768
pnt_eco2,bench_idle_start_ns,88328
pnt_eco2,bench_pass1_end_ns,2188
pnt_eco2,bench_pass1_latency_cycles,305
pnt_eco2,bench_pass1_start_ns,576
pnt_eco2,bench_workload_end_ns,47736
pnt_eco2,bench_workload_start_ns,41358
pnt_eco2,cell_area_um2,6968.69
pnt_eco2,core_area_um2,25718.5
pnt_eco2,die_area_um2,26459.2
pnt_eco2,excepted_endpoints,1342
pnt_eco2,exceptions,17
pnt_eco2,hold_slack_ns,0.011075
pnt_eco2,max_delays_ns,0.909
pnt_eco2,period_ns,0.909
pnt_eco2,power_mw,68.9462
pnt_eco2,setup_slack_ns,0.028917
pnt_eco2,synth_cells,39324
pnt_eco2,timed_endpoints,28466
pnt_eco2,wire_length_um,363543
