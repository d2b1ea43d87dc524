name,figure,value
dba,bench_side_rebuild_cycles,64
dba,bench_update_latency_cycles,90
dba,cell_area_um2,10987.7
dba,core_area_um2,43726.5
dba,die_area_um2,46063.1
dba,excepted_endpoints,1980
dba,exceptions,29
dba,hold_slack_ns,0.006604
dba,max_delays_ns,10.75
dba,period_ns,0.943
dba,power_mw,73.8946
dba,setup_slack_ns,0.088693
dba,synth_cells,63256
dba,timed_endpoints,70286
dba,wire_length_um,619343
dba_1200,bench_side_rebuild_cycles,64
dba_1200,bench_update_latency_cycles,90
dba_1200,cell_area_um2,11148.9
dba_1200,core_area_um2,43726.5
dba_1200,die_area_um2,46063.1
dba_1200,excepted_endpoints,1980
dba_1200,exceptions,29
dba_1200,hold_slack_ns,0.007843
dba_1200,max_delays_ns,10.75
dba_1200,period_ns,0.833
dba_1200,power_mw,80.5121
dba_1200,setup_slack_ns,0.051772
dba_1200,synth_cells,64443
dba_1200,timed_endpoints,70286
dba_1200,wire_length_um,619743
dba_1200_eco1,bench_side_rebuild_cycles,64
dba_1200_eco1,bench_update_latency_cycles,90
dba_1200_eco1,cell_area_um2,11277.5
dba_1200_eco1,core_area_um2,43726.5
dba_1200_eco1,die_area_um2,46063.1
dba_1200_eco1,excepted_endpoints,2012
dba_1200_eco1,exceptions,29
dba_1200_eco1,hold_slack_ns,0.007616
dba_1200_eco1,max_delays_ns,10.75
dba_1200_eco1,period_ns,0.833
dba_1200_eco1,power_mw,80.0775
dba_1200_eco1,setup_slack_ns,0.023388
dba_1200_eco1,synth_cells,64754
dba_1200_eco1,timed_endpoints,70750
dba_1200_eco1,wire_length_um,629346
dba_1200_eco2,bench_side_rebuild_cycles,64
dba_1200_eco2,bench_update_latency_cycles,90
dba_1200_eco2,cell_area_um2,11277.5
dba_1200_eco2,core_area_um2,43726.5
dba_1200_eco2,die_area_um2,46063.1
dba_1200_eco2,excepted_endpoints,2012
dba_1200_eco2,exceptions,29
dba_1200_eco2,hold_slack_ns,0.006674
dba_1200_eco2,max_delays_ns,10.75
dba_1200_eco2,period_ns,0.833
dba_1200_eco2,power_mw,80.0783
dba_1200_eco2,setup_slack_ns,0.023388
dba_1200_eco2,synth_cells,65218
dba_1200_eco2,timed_endpoints,70752
dba_1200_eco2,wire_length_um,632469
dba_1200_eco3,bench_side_rebuild_cycles,64
dba_1200_eco3,bench_update_latency_cycles,90
dba_1200_eco3,cell_area_um2,11296.5
dba_1200_eco3,core_area_um2,43726.5
dba_1200_eco3,die_area_um2,46063.1
dba_1200_eco3,excepted_endpoints,2012
dba_1200_eco3,exceptions,29
dba_1200_eco3,hold_slack_ns,0.008347
dba_1200_eco3,max_delays_ns,10.75
dba_1200_eco3,period_ns,0.833
dba_1200_eco3,power_mw,79.2515
dba_1200_eco3,setup_slack_ns,0.046896
dba_1200_eco3,synth_cells,65593
dba_1200_eco3,timed_endpoints,71026
dba_1200_eco3,wire_length_um,629537
dba_compact,bench_side_rebuild_cycles,64
dba_compact,bench_update_latency_cycles,90
dba_compact,cell_area_um2,11212.4
dba_compact,core_area_um2,36627.9
dba_compact,die_area_um2,38737.6
dba_compact,excepted_endpoints,2012
dba_compact,exceptions,29
dba_compact,hold_slack_ns,0.008408
dba_compact,max_delays_ns,10.75
dba_compact,period_ns,0.943
dba_compact,power_mw,74.0285
dba_compact,setup_slack_ns,0.08615
dba_compact,synth_cells,63419
dba_compact,timed_endpoints,70737
dba_compact,wire_length_um,631622
dba_compact_eco3,bench_side_rebuild_cycles,64
dba_compact_eco3,bench_update_latency_cycles,90
dba_compact_eco3,cell_area_um2,11218.7
dba_compact_eco3,core_area_um2,36627.9
dba_compact_eco3,die_area_um2,38737.6
dba_compact_eco3,excepted_endpoints,2012
dba_compact_eco3,exceptions,29
dba_compact_eco3,hold_slack_ns,0.007606
dba_compact_eco3,max_delays_ns,10.75
dba_compact_eco3,period_ns,0.943
dba_compact_eco3,power_mw,72.7049
dba_compact_eco3,setup_slack_ns,0.074465
dba_compact_eco3,synth_cells,63527
dba_compact_eco3,timed_endpoints,71242
dba_compact_eco3,wire_length_um,622976
dba_compact_lp,bench_side_rebuild_cycles,64
dba_compact_lp,bench_update_latency_cycles,90
dba_compact_lp,cell_area_um2,11255.9
dba_compact_lp,core_area_um2,36627.9
dba_compact_lp,die_area_um2,38737.6
dba_compact_lp,excepted_endpoints,2012
dba_compact_lp,exceptions,29
dba_compact_lp,hold_slack_ns,0.008026
dba_compact_lp,max_delays_ns,10.75
dba_compact_lp,period_ns,0.943
dba_compact_lp,power_mw,55.821
dba_compact_lp,setup_slack_ns,0.050811
dba_compact_lp,synth_cells,63947
dba_compact_lp,timed_endpoints,70753
dba_compact_lp,wire_length_um,620726
dba_compact_lp_eco3,bench_side_rebuild_cycles,64
dba_compact_lp_eco3,bench_update_latency_cycles,90
dba_compact_lp_eco3,cell_area_um2,11229.6
dba_compact_lp_eco3,core_area_um2,36627.9
dba_compact_lp_eco3,die_area_um2,38737.6
dba_compact_lp_eco3,excepted_endpoints,2012
dba_compact_lp_eco3,exceptions,29
dba_compact_lp_eco3,hold_slack_ns,0.009147
dba_compact_lp_eco3,max_delays_ns,10.75
dba_compact_lp_eco3,period_ns,0.943
dba_compact_lp_eco3,power_mw,54.3679
dba_compact_lp_eco3,setup_slack_ns,0.056706
dba_compact_lp_eco3,synth_cells,63744
dba_compact_lp_eco3,timed_endpoints,71258
dba_compact_lp_eco3,wire_length_um,622628
dba_eco1,bench_side_rebuild_cycles,64
dba_eco1,bench_update_latency_cycles,90
dba_eco1,cell_area_um2,11105.5
dba_eco1,core_area_um2,43726.5
dba_eco1,die_area_um2,46063.1
dba_eco1,excepted_endpoints,2012
dba_eco1,exceptions,29
dba_eco1,hold_slack_ns,0.006591
dba_eco1,max_delays_ns,10.75
dba_eco1,period_ns,0.943
dba_eco1,power_mw,73.6096
dba_eco1,setup_slack_ns,0.088412
dba_eco1,synth_cells,63572
dba_eco1,timed_endpoints,70732
dba_eco1,wire_length_um,630997
dba_eco2,bench_side_rebuild_cycles,64
dba_eco2,bench_update_latency_cycles,90
dba_eco2,cell_area_um2,11105.5
dba_eco2,core_area_um2,43726.5
dba_eco2,die_area_um2,46063.1
dba_eco2,excepted_endpoints,2012
dba_eco2,exceptions,29
dba_eco2,hold_slack_ns,0.006591
dba_eco2,max_delays_ns,10.75
dba_eco2,period_ns,0.943
dba_eco2,power_mw,73.6103
dba_eco2,setup_slack_ns,0.088411
dba_eco2,synth_cells,63419
dba_eco2,timed_endpoints,70734
dba_eco2,wire_length_um,633982
dba_eco3,bench_side_rebuild_cycles,64
dba_eco3,bench_update_latency_cycles,90
dba_eco3,cell_area_um2,11059.6
dba_eco3,core_area_um2,43726.5
dba_eco3,die_area_um2,46063.1
dba_eco3,excepted_endpoints,2012
dba_eco3,exceptions,29
dba_eco3,hold_slack_ns,0.006578
dba_eco3,max_delays_ns,10.75
dba_eco3,period_ns,0.943
dba_eco3,power_mw,72.169
dba_eco3,setup_slack_ns,0.07516
dba_eco3,synth_cells,63527
dba_eco3,timed_endpoints,71026
dba_eco3,wire_length_um,617023
