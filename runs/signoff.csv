name,figure,value
ingress_port,bench_line_rate_pct,99.98
ingress_port,bench_one_prefix_line_rate_pct,99.98
ingress_port,cell_area_um2,9130.51
ingress_port,core_area_um2,13586.2
ingress_port,die_area_um2,14111.6
ingress_port,excepted_endpoints,564
ingress_port,exceptions,12
ingress_port,hold_slack_ns,0.010776
ingress_port,max_delays_ns,1.92
ingress_port,period_ns,0.64
ingress_port,power_mw,19.4785
ingress_port,setup_slack_ns,0.020509
ingress_port,synth_cells,34010
ingress_port,timed_endpoints,64820
ingress_port,wire_length_um,258411
