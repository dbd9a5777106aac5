name,figure,value
milos_rast,bench_cycles,3091
milos_rast,bench_first_quad_latency,16
milos_rast,bench_quad_rate_pct,100
milos_rast,cell_area_um2,10021.2
milos_rast,core_area_um2,18270.5
milos_rast,die_area_um2,18895.7
milos_rast,excepted_endpoints,0
milos_rast,exceptions,2
milos_rast,hold_slack_ns,0.005821
milos_rast,period_ns,0.8888
milos_rast,power_mw,70.3154
milos_rast,setup_slack_ns,0.017808
milos_rast,synth_cells,59586
milos_rast,timed_endpoints,43010
milos_rast,wire_length_um,493015
milos_rast-eco,bench_cycles,3091
milos_rast-eco,bench_first_quad_latency,16
milos_rast-eco,bench_quad_rate_pct,100
milos_rast-eco,cell_area_um2,10021.2
milos_rast-eco,core_area_um2,18270.5
milos_rast-eco,die_area_um2,18895.7
milos_rast-eco,excepted_endpoints,0
milos_rast-eco,exceptions,2
milos_rast-eco,hold_slack_ns,0.00582
milos_rast-eco,period_ns,0.8888
milos_rast-eco,power_mw,70.3172
milos_rast-eco,setup_slack_ns,0.017816
milos_rast-eco,synth_cells,58692
milos_rast-eco,timed_endpoints,43012
milos_rast-eco,wire_length_um,493542
