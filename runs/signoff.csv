name,figure,value
rcu_lane,bench_cycles,21641
rcu_lane,bench_idle_end_ns,7368.1
rcu_lane,bench_idle_start_ns,3600.1
rcu_lane,bench_issue_pct,100
rcu_lane,bench_lane_issue_pct,83.67
rcu_lane,bench_one_lane_end_ns,56197.6
rcu_lane,bench_one_lane_start_ns,256.9
rcu_lane,bench_rays,600
rcu_lane,bench_refill_bursts,538
rcu_lane,bench_window_end_ns,20443
rcu_lane,bench_window_start_ns,68.5
rcu_lane,cell_area_um2,7339.38
rcu_lane,core_area_um2,21771
rcu_lane,die_area_um2,22426.3
rcu_lane,excepted_endpoints,0
rcu_lane,exceptions,4
rcu_lane,hold_slack_ns,0.014201
rcu_lane,period_ns,0.941176
rcu_lane,power_mw,63.5748
rcu_lane,setup_slack_ns,0.005807
rcu_lane,synth_cells,40994
rcu_lane,timed_endpoints,54043
rcu_lane,wire_length_um,327362
trombone_rcu,bench_cycles,21641
trombone_rcu,bench_idle_end_ns,7368.1
trombone_rcu,bench_idle_start_ns,3600.1
trombone_rcu,bench_issue_pct,100
trombone_rcu,bench_lane_issue_pct,83.67
trombone_rcu,bench_one_lane_end_ns,56197.6
trombone_rcu,bench_one_lane_start_ns,256.9
trombone_rcu,bench_rays,600
trombone_rcu,bench_refill_bursts,538
trombone_rcu,bench_window_end_ns,20443
trombone_rcu,bench_window_start_ns,68.5
trombone_rcu,cell_area_um2,8095.88
trombone_rcu,core_area_um2,99041.4
trombone_rcu,die_area_um2,195746
trombone_rcu,excepted_endpoints,1077
trombone_rcu,exceptions,14
trombone_rcu,hold_slack_ns,0.008312
trombone_rcu,max_delays_ns,0.941176
trombone_rcu,period_ns,0.941176
trombone_rcu,power_mw,297.923
trombone_rcu,setup_slack_ns,0.066151
trombone_rcu,synth_cells,38736
trombone_rcu,timed_endpoints,74402
trombone_rcu,wire_length_um,1.23845e+06
trombone_rcu_eco1,bench_cycles,21641
trombone_rcu_eco1,bench_idle_end_ns,7368.1
trombone_rcu_eco1,bench_idle_start_ns,3600.1
trombone_rcu_eco1,bench_issue_pct,100
trombone_rcu_eco1,bench_lane_issue_pct,83.67
trombone_rcu_eco1,bench_one_lane_end_ns,56197.6
trombone_rcu_eco1,bench_one_lane_start_ns,256.9
trombone_rcu_eco1,bench_rays,600
trombone_rcu_eco1,bench_refill_bursts,538
trombone_rcu_eco1,bench_window_end_ns,20443
trombone_rcu_eco1,bench_window_start_ns,68.5
trombone_rcu_eco1,cell_area_um2,8223.51
trombone_rcu_eco1,core_area_um2,99041.4
trombone_rcu_eco1,die_area_um2,195746
trombone_rcu_eco1,excepted_endpoints,1077
trombone_rcu_eco1,exceptions,14
trombone_rcu_eco1,hold_slack_ns,0.014566
trombone_rcu_eco1,max_delays_ns,0.941176
trombone_rcu_eco1,period_ns,0.941176
trombone_rcu_eco1,power_mw,298.566
trombone_rcu_eco1,setup_slack_ns,0.036564
trombone_rcu_eco1,synth_cells,38236
trombone_rcu_eco1,timed_endpoints,74393
trombone_rcu_eco1,wire_length_um,1.23549e+06
