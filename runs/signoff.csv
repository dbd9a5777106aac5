name,figure,value
milos_rast,bench_cycles,3086
milos_rast,bench_first_quad_latency,18
milos_rast,bench_quad_rate_pct,100
milos_rast,cell_area_um2,8416.77
milos_rast,core_area_um2,15685.2
milos_rast,die_area_um2,16264.9
milos_rast,excepted_endpoints,0
milos_rast,exceptions,2
milos_rast,hold_slack_ns,0.008283
milos_rast,period_ns,0.8888
milos_rast,power_mw,68.0563
milos_rast,setup_slack_ns,0.027831
milos_rast,synth_cells,48450
milos_rast,timed_endpoints,39736
milos_rast,wire_length_um,388094
