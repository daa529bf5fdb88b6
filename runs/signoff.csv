name,figure,value
oconee_dbf,bench_lanes,4
oconee_dbf,bench_mb_cycles,152.26
oconee_dbf,bench_steady_from_ns,176232
oconee_dbf,bench_steady_to_ns,348600
oconee_dbf,cell_area_um2,1.03353e+06
oconee_dbf,core_area_um2,4.06444e+06
oconee_dbf,die_area_um2,4.13826e+06
oconee_dbf,excepted_endpoints,3916
oconee_dbf,exceptions,8
oconee_dbf,hold_slack_ns,0.106815
oconee_dbf,max_delays_ns,49.433
oconee_dbf,mb_lane_cycles,609.04
oconee_dbf,period_ns,9.433
oconee_dbf,power_mw,58.706
oconee_dbf,setup_slack_ns,0.333469
oconee_dbf,synth_cells,50641
oconee_dbf,timed_endpoints,38249
oconee_dbf,wire_length_um,4.19307e+06
oconee_dbf_area,bench_lanes,4
oconee_dbf_area,bench_mb_cycles,152.26
oconee_dbf_area,bench_steady_from_ns,156233
oconee_dbf_area,bench_steady_to_ns,308504
oconee_dbf_area,cell_area_um2,1.09291e+06
oconee_dbf_area,core_area_um2,3.21881e+06
oconee_dbf_area,die_area_um2,3.28462e+06
oconee_dbf_area,excepted_endpoints,4536
oconee_dbf_area,exceptions,10
oconee_dbf_area,hold_slack_ns,0.1101
oconee_dbf_area,max_delays_ns,48.333
oconee_dbf_area,mb_lane_cycles,609.04
oconee_dbf_area,multicycles,3
oconee_dbf_area,period_ns,8.333
oconee_dbf_area,power_mw,33.1058
oconee_dbf_area,setup_slack_ns,0.500211
oconee_dbf_area,synth_cells,50535
oconee_dbf_area,timed_endpoints,37765
oconee_dbf_area,wire_length_um,4.25867e+06
oconee_dbf_eco1,bench_lanes,4
oconee_dbf_eco1,bench_mb_cycles,152.26
oconee_dbf_eco1,bench_steady_from_ns,176232
oconee_dbf_eco1,bench_steady_to_ns,348600
oconee_dbf_eco1,cell_area_um2,1.03844e+06
oconee_dbf_eco1,core_area_um2,4.06444e+06
oconee_dbf_eco1,die_area_um2,4.13826e+06
oconee_dbf_eco1,excepted_endpoints,3950
oconee_dbf_eco1,exceptions,8
oconee_dbf_eco1,hold_slack_ns,0.107574
oconee_dbf_eco1,max_delays_ns,49.433
oconee_dbf_eco1,mb_lane_cycles,609.04
oconee_dbf_eco1,period_ns,9.433
oconee_dbf_eco1,power_mw,58.8036
oconee_dbf_eco1,setup_slack_ns,0.335286
oconee_dbf_eco1,synth_cells,50674
oconee_dbf_eco1,timed_endpoints,38306
oconee_dbf_eco1,wire_length_um,4.24888e+06
oconee_dbf_eco2,bench_lanes,4
oconee_dbf_eco2,bench_mb_cycles,152.26
oconee_dbf_eco2,bench_steady_from_ns,176232
oconee_dbf_eco2,bench_steady_to_ns,348600
oconee_dbf_eco2,cell_area_um2,1.06165e+06
oconee_dbf_eco2,core_area_um2,4.06444e+06
oconee_dbf_eco2,die_area_um2,4.13826e+06
oconee_dbf_eco2,excepted_endpoints,3952
oconee_dbf_eco2,exceptions,8
oconee_dbf_eco2,hold_slack_ns,0.107539
oconee_dbf_eco2,max_delays_ns,49.433
oconee_dbf_eco2,mb_lane_cycles,609.04
oconee_dbf_eco2,period_ns,9.433
oconee_dbf_eco2,power_mw,58.8112
oconee_dbf_eco2,setup_slack_ns,0.335231
oconee_dbf_eco2,synth_cells,50729
oconee_dbf_eco2,timed_endpoints,38307
oconee_dbf_eco2,wire_length_um,4.26603e+06
oconee_dbf_eco3,bench_lanes,4
oconee_dbf_eco3,bench_mb_cycles,152.26
oconee_dbf_eco3,bench_steady_from_ns,176232
oconee_dbf_eco3,bench_steady_to_ns,348600
oconee_dbf_eco3,cell_area_um2,1.06165e+06
oconee_dbf_eco3,core_area_um2,4.06444e+06
oconee_dbf_eco3,die_area_um2,4.13826e+06
oconee_dbf_eco3,excepted_endpoints,3956
oconee_dbf_eco3,exceptions,8
oconee_dbf_eco3,hold_slack_ns,0.107539
oconee_dbf_eco3,max_delays_ns,49.433
oconee_dbf_eco3,mb_lane_cycles,609.04
oconee_dbf_eco3,period_ns,9.433
oconee_dbf_eco3,power_mw,57.8645
oconee_dbf_eco3,setup_slack_ns,0.335231
oconee_dbf_eco3,synth_cells,50709
oconee_dbf_eco3,timed_endpoints,38313
oconee_dbf_eco3,wire_length_um,4.2668e+06
oconee_dbf_lp,bench_lanes,4
oconee_dbf_lp,bench_mb_cycles,152.26
oconee_dbf_lp,bench_steady_from_ns,176232
oconee_dbf_lp,bench_steady_to_ns,348600
oconee_dbf_lp,cell_area_um2,1.09196e+06
oconee_dbf_lp,core_area_um2,4.06444e+06
oconee_dbf_lp,die_area_um2,4.13826e+06
oconee_dbf_lp,excepted_endpoints,4144
oconee_dbf_lp,exceptions,8
oconee_dbf_lp,hold_slack_ns,0.057866
oconee_dbf_lp,max_delays_ns,49.433
oconee_dbf_lp,mb_lane_cycles,609.04
oconee_dbf_lp,period_ns,9.433
oconee_dbf_lp,power_mw,30.7169
oconee_dbf_lp,setup_slack_ns,0.341815
oconee_dbf_lp,synth_cells,51032
oconee_dbf_lp,timed_endpoints,38502
oconee_dbf_lp,wire_length_um,4.40036e+06
oconee_dbf_speed,bench_lanes,4
oconee_dbf_speed,bench_mb_cycles,152.26
oconee_dbf_speed,bench_steady_from_ns,156233
oconee_dbf_speed,bench_steady_to_ns,308504
oconee_dbf_speed,cell_area_um2,1.07864e+06
oconee_dbf_speed,core_area_um2,4.06444e+06
oconee_dbf_speed,die_area_um2,4.13826e+06
oconee_dbf_speed,excepted_endpoints,4526
oconee_dbf_speed,exceptions,10
oconee_dbf_speed,hold_slack_ns,0.049916
oconee_dbf_speed,max_delays_ns,48.333
oconee_dbf_speed,mb_lane_cycles,609.04
oconee_dbf_speed,multicycles,3
oconee_dbf_speed,period_ns,8.333
oconee_dbf_speed,power_mw,33.4105
oconee_dbf_speed,setup_slack_ns,0.365166
oconee_dbf_speed,synth_cells,50448
oconee_dbf_speed,timed_endpoints,37745
oconee_dbf_speed,wire_length_um,4.40671e+06
