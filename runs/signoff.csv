name,figure,value
srde,bench_cycles_per_cell,2083
srde,bench_latency_cycles,3556
srde,bench_step_cycles,64
srde,cell_area_um2,14736.3
srde,core_area_um2,39231.9
srde,die_area_um2,41282.9
srde,excepted_endpoints,7029
srde,exceptions,9
srde,hold_slack_ns,0.002262
srde,max_delays_ns,1.176
srde,period_ns,1.176
srde,power_mw,90.1038
srde,setup_slack_ns,0.015708
srde,synth_cells,101893
srde,timed_endpoints,46172
srde,wire_length_um,541726
