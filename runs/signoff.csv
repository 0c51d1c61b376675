name,figure,value
llrf,bench_bunch_latency_cycles,18
llrf,bench_cycles,9725
llrf,bench_sample_rate_pct,100
llrf,bench_setpoint_rate_pct,100
llrf,cell_area_um2,550383
llrf,core_area_um2,4.82688e+06
llrf,die_area_um2,4.92067e+06
llrf,excepted_endpoints,4734
llrf,exceptions,14
llrf,hold_slack_ns,0.028051
llrf,max_delays_ns,12
llrf,period_ns,12
llrf,power_mw,105.26
llrf,setup_slack_ns,0.188936
llrf,synth_cells,65619
llrf,timed_endpoints,32674
llrf,wire_length_um,3.02936e+06
