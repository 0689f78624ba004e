name,figure,value
cte,bench_flits_per_kcycle,250.0
cte,bench_passthrough_cycles,3.0
cte,bench_verdict_cycles,5.0
cte,cell_area_um2,11931.60132
cte,core_area_um2,59782.78224
cte,die_area_um2,60754.86
cte,excepted_endpoints,34383
cte,exceptions,28
cte,hold_slack_ns,0.004485
cte,max_delays_ns,1.0
cte,period_ns,1.0
cte,power_mw,136.82948827110175
cte,setup_slack_ns,0.007825
cte,synth_cells,61637
cte,timed_endpoints,83090
cte,wire_length_um,1531842.738
