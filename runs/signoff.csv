name,figure,value
cte,bench_flits_per_kcycle,250
cte,bench_passthrough_cycles,3
cte,bench_verdict_cycles,5
cte,cell_area_um2,11383.6
cte,core_area_um2,59782.8
cte,die_area_um2,60754.9
cte,excepted_endpoints,23804
cte,exceptions,25
cte,hold_slack_ns,-0.047918
cte,max_delays_ns,1
cte,period_ns,1
cte,power_mw,134.286
cte,setup_slack_ns,0.00963
cte,synth_cells,61704
cte,timed_endpoints,82601
cte,wire_length_um,1.5336e+06
