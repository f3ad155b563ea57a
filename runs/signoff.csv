name,figure,value
fve_engine,bench_collide_conflicts,141460
fve_engine,bench_collide_cycles_per_pixel,28.31
fve_engine,bench_conflicts,180561
fve_engine,bench_conflicts_per_pixel,11.146
fve_engine,bench_cycles_per_pixel,14.96
fve_engine,bench_ideal_cycles_per_pixel,12
fve_engine,bench_loop_cycles,10
fve_engine,bench_short_conflicts,2225
fve_engine,bench_short_cycles_per_pixel,12.34
fve_engine,cell_area_um2,15697.6
fve_engine,core_area_um2,66347.5
fve_engine,die_area_um2,66625.9
fve_engine,excepted_endpoints,0
fve_engine,exceptions,2
fve_engine,hold_slack_ns,0.006208
fve_engine,period_ns,0.714
fve_engine,power_mw,172.178
fve_engine,setup_slack_ns,0.004106
fve_engine,synth_cells,67936
fve_engine,timed_endpoints,101510
fve_engine,wire_length_um,1.01687e+06
fve_top,bench_conflicts,55197
fve_top,bench_cycles_per_pixel,15.312
fve_top,bench_replacements,6003
fve_top,bench_votes_conflicts,0
fve_top,bench_votes_cycles_per_pixel,11.712
fve_top,cell_area_um2,10242.6
fve_top,core_area_um2,343279
fve_top,die_area_um2,343912
fve_top,excepted_endpoints,3352
fve_top,exceptions,16
fve_top,hold_slack_ns,0.01385
fve_top,max_delays_ns,15.714
fve_top,period_ns,0.714
fve_top,power_mw,760.082
fve_top,setup_slack_ns,0.011875
fve_top,synth_cells,57184
fve_top,timed_endpoints,57116
fve_top,wire_length_um,656071
