name,figure,value
hfu,bench_latency_cycles,12
hfu,bench_pixels_per_cycle,4
hfu,cell_area_um2,1.07948e+06
hfu,core_area_um2,2.601e+06
hfu,die_area_um2,2.6915e+06
hfu,die_aspect,4.00029
hfu,excepted_endpoints,1478
hfu,exceptions,14
hfu,hold_slack_ns,0.034494
hfu,max_delays_ns,47.3
hfu,period_ns,7.3
hfu,power_mw,62.5616
hfu,setup_slack_ns,0.028164
hfu,synth_cells,44916
hfu,timed_endpoints,35942
hfu,wire_length_um,4.01304e+06
