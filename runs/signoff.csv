name,figure,value
ingress_cluster,bench_line_rate_pct,99.96
ingress_cluster,bench_one_prefix_line_rate_pct,99.98
ingress_cluster,cell_area_um2,21133.8
ingress_cluster,core_area_um2,320129
ingress_cluster,die_area_um2,322737
ingress_cluster,excepted_endpoints,200
ingress_cluster,exceptions,21
ingress_cluster,hold_slack_ns,0.000668
ingress_cluster,max_delays_ns,4.48
ingress_cluster,period_ns,0.64
ingress_cluster,power_mw,425.596
ingress_cluster,setup_slack_ns,0.004557
ingress_cluster,synth_cells,70641
ingress_cluster,timed_endpoints,103783
ingress_cluster,wire_length_um,1.93494e+06
ingress_port,bench_line_rate_pct,99.96
ingress_port,bench_one_prefix_line_rate_pct,99.98
ingress_port,cell_area_um2,9309.4
ingress_port,core_area_um2,13562
ingress_port,die_area_um2,14086.7
ingress_port,excepted_endpoints,572
ingress_port,exceptions,14
ingress_port,hold_slack_ns,0.012003
ingress_port,max_delays_ns,0.64
ingress_port,period_ns,0.64
ingress_port,power_mw,19.76
ingress_port,setup_slack_ns,0.023685
ingress_port,synth_cells,33879
ingress_port,timed_endpoints,66000
ingress_port,wire_length_um,266084
