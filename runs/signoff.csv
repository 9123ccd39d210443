name,figure,value
ingress_port,bench_line_rate_pct,99.98
ingress_port,bench_one_prefix_line_rate_pct,99.98
ingress_port,cell_area_um2,9150.07
ingress_port,core_area_um2,13562
ingress_port,die_area_um2,14086.7
ingress_port,excepted_endpoints,572
ingress_port,exceptions,14
ingress_port,hold_slack_ns,0.009991
ingress_port,max_delays_ns,1.92
ingress_port,period_ns,0.64
ingress_port,power_mw,19.8973
ingress_port,setup_slack_ns,0.028045
ingress_port,synth_cells,33681
ingress_port,timed_endpoints,64868
ingress_port,wire_length_um,263872
