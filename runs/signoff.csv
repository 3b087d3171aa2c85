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
pnt,cell_area_um2,6805.16
pnt,core_area_um2,25718.5
pnt,die_area_um2,26459.2
pnt,excepted_endpoints,1082
pnt,exceptions,17
pnt,hold_slack_ns,0.0104
pnt,max_delays_ns,0.909
pnt,period_ns,0.909
pnt,power_mw,69.4021
pnt,setup_slack_ns,0.022758
pnt,synth_cells,39480
pnt,timed_endpoints,28500
pnt,wire_length_um,360714
