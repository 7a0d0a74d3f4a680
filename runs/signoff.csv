name,figure,value
hfu,bench_latency_cycles,12
hfu,bench_pixels_per_cycle,4
hfu,cell_area_um2,1.07459e+06
hfu,core_area_um2,2.601e+06
hfu,die_area_um2,2.6915e+06
hfu,die_aspect,4.00029
hfu,excepted_endpoints,1478
hfu,exceptions,14
hfu,hold_slack_ns,0.049025
hfu,max_delays_ns,47.3
hfu,period_ns,7.3
hfu,power_mw,63.3746
hfu,setup_slack_ns,0.091184
hfu,synth_cells,44811
hfu,timed_endpoints,35926
hfu,wire_length_um,4.02326e+06
