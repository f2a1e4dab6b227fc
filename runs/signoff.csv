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
srde_queue_peak,bench_cycles_per_cell,2083
srde_queue_peak,bench_latency_cycles,3563
srde_queue_peak,bench_step_cycles,64
srde_queue_peak,cell_area_um2,14708
srde_queue_peak,core_area_um2,39231.9
srde_queue_peak,die_area_um2,41282.9
srde_queue_peak,excepted_endpoints,7040
srde_queue_peak,exceptions,9
srde_queue_peak,hold_slack_ns,0.012003
srde_queue_peak,max_delays_ns,1.176
srde_queue_peak,period_ns,1.176
srde_queue_peak,power_mw,84.5027
srde_queue_peak,setup_slack_ns,0.026481
srde_queue_peak,synth_cells,102084
srde_queue_peak,timed_endpoints,46207
srde_queue_peak,wire_length_um,525033
