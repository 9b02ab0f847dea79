name,figure,value
magdalena_toa,bench_estimate_cycles,48783
magdalena_toa,cell_area_um2,10400.9
magdalena_toa,core_area_um2,30373.1
magdalena_toa,die_area_um2,31950
magdalena_toa,excepted_endpoints,866
magdalena_toa,exceptions,14
magdalena_toa,hold_slack_ns,0.002243
magdalena_toa,max_delays_ns,0.8888
magdalena_toa,period_ns,0.8888
magdalena_toa,power_mw,73.4992
magdalena_toa,setup_slack_ns,0.004898
magdalena_toa,synth_cells,71027
magdalena_toa,timed_endpoints,29256
magdalena_toa,wire_length_um,387735
magdalena_toa_revb,bench_estimate_cycles,48783
magdalena_toa_revb,cell_area_um2,10401.6
magdalena_toa_revb,core_area_um2,28753.2
magdalena_toa_revb,die_area_um2,30277.9
magdalena_toa_revb,excepted_endpoints,866
magdalena_toa_revb,exceptions,14
magdalena_toa_revb,hold_slack_ns,0.00329
magdalena_toa_revb,max_delays_ns,0.8888
magdalena_toa_revb,period_ns,0.8888
magdalena_toa_revb,power_mw,73.5576
magdalena_toa_revb,setup_slack_ns,0.00542
magdalena_toa_revb,synth_cells,71027
magdalena_toa_revb,timed_endpoints,29256
magdalena_toa_revb,wire_length_um,408680
