name,figure,value
dba,bench_side_rebuild_cycles,64
dba,bench_update_latency_cycles,90
dba,cell_area_um2,12091.9
dba,core_area_um2,44519.6
dba,die_area_um2,46874.5
dba,excepted_endpoints,1980
dba,exceptions,29
dba,hold_slack_ns,0.011829
dba,max_delays_ns,10.943
dba,period_ns,0.943
dba,power_mw,73.2332
dba,setup_slack_ns,0.052439
dba,synth_cells,63283
dba,timed_endpoints,70206
dba,wire_length_um,619575
