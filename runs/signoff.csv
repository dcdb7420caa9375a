name,figure,value
sar_port,bench_port_mbps,2559.9
sar_port,bench_traffic_from_ns,117011
sar_port,bench_traffic_to_ns,358353
sar_port,cell_area_um2,350096
sar_port,core_area_um2,1.23315e+06
sar_port,die_area_um2,1.28138e+06
sar_port,excepted_endpoints,156
sar_port,exceptions,14
sar_port,hold_slack_ns,0.063563
sar_port,max_delays_ns,7
sar_port,period_ns,7.142
sar_port,power_mw,37.5195
sar_port,setup_slack_ns,0.048378
sar_port,synth_cells,8952
sar_port,timed_endpoints,14578
sar_port,wire_length_um,1.20429e+06
