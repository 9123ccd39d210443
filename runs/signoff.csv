name,figure,value
ingress_port,bench_line_rate_pct,99.98
ingress_port,bench_one_prefix_line_rate_pct,99.98
ingress_port,cell_area_um2,9143.44
ingress_port,core_area_um2,13562
ingress_port,die_area_um2,14086.7
ingress_port,excepted_endpoints,564
ingress_port,exceptions,12
ingress_port,hold_slack_ns,0.011392
ingress_port,max_delays_ns,1.92
ingress_port,period_ns,0.64
ingress_port,power_mw,19.8813
ingress_port,setup_slack_ns,0.045404
ingress_port,synth_cells,33681
ingress_port,timed_endpoints,64868
ingress_port,wire_length_um,263264
