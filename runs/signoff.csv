name,figure,value
cte,bench_flits_per_kcycle,250
cte,bench_passthrough_cycles,3
cte,bench_verdict_cycles,5
cte,cell_area_um2,11716.6
cte,core_area_um2,59782.8
cte,die_area_um2,60754.9
cte,excepted_endpoints,34396
cte,exceptions,26
cte,hold_slack_ns,0.00582
cte,max_delays_ns,1
cte,period_ns,1
cte,power_mw,136.093
cte,setup_slack_ns,0.059233
cte,synth_cells,61704
cte,timed_endpoints,82901
cte,wire_length_um,1.52381e+06
