name,figure,value
hfu,bench_latency_cycles,12
hfu,bench_pixels_per_cycle,4
hfu,cell_area_um2,1.01396e+06
hfu,core_area_um2,2.57464e+06
hfu,die_area_um2,2.66386e+06
hfu,excepted_endpoints,184
hfu,exceptions,8
hfu,hold_slack_ns,-0.918367
hfu,max_delays_ns,7.3
hfu,period_ns,7.3
hfu,power_mw,59.4297
hfu,setup_slack_ns,-6.19859
hfu,synth_cells,43654
hfu,timed_endpoints,34270
hfu,wire_length_um,4.30484e+06
