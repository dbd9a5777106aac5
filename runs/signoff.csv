name,figure,value
milos_rast,bench_cycles,3091
milos_rast,bench_first_quad_latency,16
milos_rast,bench_quad_rate_pct,100
milos_rast,bench_workload_end_ns,2578
milos_rast,cell_area_um2,10141
milos_rast,core_area_um2,18270.5
milos_rast,die_area_um2,18895.7
milos_rast,excepted_endpoints,0
milos_rast,exceptions,1
milos_rast,hold_slack_ns,0.002213
milos_rast,period_ns,0.8333
milos_rast,power_mw,75.0569
milos_rast,setup_slack_ns,0.01605
milos_rast,synth_cells,61889
milos_rast,timed_endpoints,53587
milos_rast,wire_length_um,493841
