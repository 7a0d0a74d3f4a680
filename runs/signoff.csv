name,figure,value
hfu,bench_latency_cycles,12
hfu,bench_pixels_per_cycle,4
hfu,cell_area_um2,1.02853e+06
hfu,core_area_um2,2.6077e+06
hfu,die_area_um2,2.69758e+06
hfu,excepted_endpoints,454
hfu,exceptions,12
hfu,hold_slack_ns,0.03842
hfu,max_delays_ns,47.3
hfu,period_ns,7.3
hfu,power_mw,61.8952
hfu,setup_slack_ns,-1.70232
hfu,synth_cells,44133
hfu,timed_endpoints,35198
hfu,wire_length_um,4.0449e+06
