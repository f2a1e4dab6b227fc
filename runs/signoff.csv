name,figure,value
srde,bench_cycles_per_cell,2083
srde,bench_latency_cycles,3557
srde,bench_step_cycles,64
srde,cell_area_um2,14689.9
srde,core_area_um2,39231.9
srde,die_area_um2,41282.9
srde,excepted_endpoints,7026
srde,exceptions,9
srde,hold_slack_ns,0.012003
srde,max_delays_ns,1.176
srde,period_ns,1.176
srde,power_mw,84.5049
srde,setup_slack_ns,0.026557
srde,synth_cells,101945
srde,timed_endpoints,46179
srde,wire_length_um,523642
