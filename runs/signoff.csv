name,figure,value
rtt_engine,bench_step_cycles,3145
rtt_engine,cell_area_um2,726246
rtt_engine,core_area_um2,2.3519e+06
rtt_engine,die_area_um2,2.42026e+06
rtt_engine,die_aspect,1.50038
rtt_engine,excepted_endpoints,20772
rtt_engine,exceptions,19
rtt_engine,hold_slack_ns,0.043943
rtt_engine,max_delays_ns,8
rtt_engine,period_ns,8.333
rtt_engine,power_mw,33.2124
rtt_engine,setup_slack_ns,0.019228
rtt_engine,synth_cells,37437
rtt_engine,timed_endpoints,55070
rtt_engine,wire_length_um,2.49178e+06
rtt_engine_eco1,bench_step_cycles,3145
rtt_engine_eco1,cell_area_um2,725687
rtt_engine_eco1,core_area_um2,2.3519e+06
rtt_engine_eco1,die_area_um2,2.42026e+06
rtt_engine_eco1,die_aspect,1.50038
rtt_engine_eco1,excepted_endpoints,21752
rtt_engine_eco1,exceptions,19
rtt_engine_eco1,hold_slack_ns,0.033392
rtt_engine_eco1,max_delays_ns,8
rtt_engine_eco1,period_ns,8.333
rtt_engine_eco1,power_mw,33.4808
rtt_engine_eco1,setup_slack_ns,0.041462
rtt_engine_eco1,synth_cells,37343
rtt_engine_eco1,timed_endpoints,56016
rtt_engine_eco1,wire_length_um,2.49753e+06
