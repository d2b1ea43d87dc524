name,figure,value
dba,bench_side_rebuild_cycles,64
dba,bench_update_latency_cycles,90
dba,cell_area_um2,10997.4
dba,core_area_um2,43726.5
dba,die_area_um2,46063.1
dba,excepted_endpoints,1980
dba,exceptions,29
dba,hold_slack_ns,0.008159
dba,max_delays_ns,10.943
dba,period_ns,0.943
dba,power_mw,73.2865
dba,setup_slack_ns,0.072933
dba,synth_cells,63283
dba,timed_endpoints,70206
dba,wire_length_um,615514
