name,figure,value
oregano_dfr,bench_cycles,152518
oregano_dfr,bench_throughput_bytes_per_kcycle,319.9
oregano_dfr,bench_workload_end_ns,1.72122e+06
oregano_dfr,bench_workload_start_ns,1.20853e+06
oregano_dfr,cell_area_um2,631513
oregano_dfr,core_area_um2,7.11066e+06
oregano_dfr,die_area_um2,7.22717e+06
oregano_dfr,excepted_endpoints,356
oregano_dfr,exceptions,16
oregano_dfr,hold_slack_ns,0.041608
oregano_dfr,max_delays_ns,62.5
oregano_dfr,period_ns,12.5
oregano_dfr,power_mw,120.361
oregano_dfr,setup_slack_ns,0.93123
oregano_dfr,synth_cells,50527
oregano_dfr,timed_endpoints,44596
oregano_dfr,wire_length_um,3.83933e+06
