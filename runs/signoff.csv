name,figure,value
mdu,bench_cycles,2400
mdu,bench_drains_per_cycle,1
mdu,bench_load_results_per_cycle,2
mdu,bench_r11_flushes_per_iteration,0
mdu,bench_trained_loop_flushes_per_iteration,0
mdu,bench_workload_end_ns,3091.6
mdu,bench_workload_start_ns,91.6
mdu,cell_area_um2,7890.58
mdu,core_area_um2,21166.3
mdu,die_area_um2,22479
mdu,die_aspect,1.6
mdu,excepted_endpoints,436
mdu,exceptions,10
mdu,hold_slack_ns,0.005459
mdu,max_delays_ns,1.25
mdu,period_ns,1.25
mdu,power_mw,39.1243
mdu,setup_slack_ns,0.001093
mdu,synth_cells,47054
mdu,timed_endpoints,33840
mdu,wire_length_um,469862
