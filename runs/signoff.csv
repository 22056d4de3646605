name,figure,value
knn_scorer,bench_cycles_per_pixel,8
knn_scorer,bench_lanes,8
knn_scorer,bench_latency_cycles,15
knn_scorer,bench_workload_end_ns,10746.7
knn_scorer,bench_workload_start_ns,2925.1
knn_scorer,cell_area_um2,3340.56
knn_scorer,core_area_um2,15700.1
knn_scorer,die_area_um2,16867.2
knn_scorer,excepted_endpoints,0
knn_scorer,exceptions,2
knn_scorer,hold_slack_ns,0.012828
knn_scorer,latency_excess_cycles,-7
knn_scorer,latency_spread_cycles,0
knn_scorer,period_ns,0.941
knn_scorer,pixel_period_excess_cycles,0
knn_scorer,power_mw,62.2905
knn_scorer,setup_slack_ns,0.034339
knn_scorer,synth_cells,18106
knn_scorer,timed_endpoints,21661
knn_scorer,wire_length_um,238284
knn_scorer-eco,bench_cycles_per_pixel,8
knn_scorer-eco,bench_lanes,8
knn_scorer-eco,bench_latency_cycles,15
knn_scorer-eco,bench_workload_end_ns,10746.7
knn_scorer-eco,bench_workload_start_ns,2925.1
knn_scorer-eco,cell_area_um2,3340.56
knn_scorer-eco,core_area_um2,15700.1
knn_scorer-eco,die_area_um2,16867.2
knn_scorer-eco,excepted_endpoints,0
knn_scorer-eco,exceptions,2
knn_scorer-eco,hold_slack_ns,0.012828
knn_scorer-eco,latency_excess_cycles,-7
knn_scorer-eco,latency_spread_cycles,0
knn_scorer-eco,period_ns,0.941
knn_scorer-eco,pixel_period_excess_cycles,0
knn_scorer-eco,power_mw,62.2931
knn_scorer-eco,setup_slack_ns,0.034339
knn_scorer-eco,synth_cells,18097
knn_scorer-eco,timed_endpoints,21667
knn_scorer-eco,wire_length_um,238950
knn_scorer-fast,bench_cycles_per_pixel,8
knn_scorer-fast,bench_lanes,8
knn_scorer-fast,bench_latency_cycles,15
knn_scorer-fast,bench_workload_end_ns,10746.7
knn_scorer-fast,bench_workload_start_ns,2925.1
knn_scorer-fast,cell_area_um2,3365.91
knn_scorer-fast,core_area_um2,15700.1
knn_scorer-fast,die_area_um2,16867.2
knn_scorer-fast,excepted_endpoints,0
knn_scorer-fast,exceptions,2
knn_scorer-fast,hold_slack_ns,0.010243
knn_scorer-fast,latency_excess_cycles,-7
knn_scorer-fast,latency_spread_cycles,0
knn_scorer-fast,period_ns,0.941
knn_scorer-fast,pixel_period_excess_cycles,0
knn_scorer-fast,power_mw,62.6203
knn_scorer-fast,setup_slack_ns,0.062858
knn_scorer-fast,synth_cells,18722
knn_scorer-fast,timed_endpoints,21676
knn_scorer-fast,wire_length_um,241708
knn_scorer_compact,bench_cycles_per_pixel,8
knn_scorer_compact,bench_lanes,8
knn_scorer_compact,bench_latency_cycles,15
knn_scorer_compact,bench_workload_end_ns,10746.7
knn_scorer_compact,bench_workload_start_ns,2925.1
knn_scorer_compact,cell_area_um2,3301.71
knn_scorer_compact,core_area_um2,12448.2
knn_scorer_compact,die_area_um2,13456.6
knn_scorer_compact,excepted_endpoints,0
knn_scorer_compact,exceptions,2
knn_scorer_compact,hold_slack_ns,0.012666
knn_scorer_compact,latency_excess_cycles,-7
knn_scorer_compact,latency_spread_cycles,0
knn_scorer_compact,period_ns,0.941
knn_scorer_compact,pixel_period_excess_cycles,0
knn_scorer_compact,power_mw,61.8764
knn_scorer_compact,setup_slack_ns,0.026035
knn_scorer_compact,synth_cells,18097
knn_scorer_compact,timed_endpoints,21676
knn_scorer_compact,wire_length_um,213644
knn_scorer_compact-fast,bench_cycles_per_pixel,8
knn_scorer_compact-fast,bench_lanes,8
knn_scorer_compact-fast,bench_latency_cycles,15
knn_scorer_compact-fast,bench_workload_end_ns,10746.7
knn_scorer_compact-fast,bench_workload_start_ns,2925.1
knn_scorer_compact-fast,cell_area_um2,3404.09
knn_scorer_compact-fast,core_area_um2,12448.2
knn_scorer_compact-fast,die_area_um2,13456.6
knn_scorer_compact-fast,excepted_endpoints,0
knn_scorer_compact-fast,exceptions,2
knn_scorer_compact-fast,hold_slack_ns,0.009991
knn_scorer_compact-fast,latency_excess_cycles,-7
knn_scorer_compact-fast,latency_spread_cycles,0
knn_scorer_compact-fast,period_ns,0.941
knn_scorer_compact-fast,pixel_period_excess_cycles,0
knn_scorer_compact-fast,power_mw,62.1323
knn_scorer_compact-fast,setup_slack_ns,0.062021
knn_scorer_compact-fast,synth_cells,19086
knn_scorer_compact-fast,timed_endpoints,21676
knn_scorer_compact-fast,wire_length_um,215591
knn_scorer_compact_fast,bench_cycles_per_pixel,8
knn_scorer_compact_fast,bench_lanes,8
knn_scorer_compact_fast,bench_latency_cycles,15
knn_scorer_compact_fast,bench_workload_end_ns,9513.28
knn_scorer_compact_fast,bench_workload_start_ns,2589.38
knn_scorer_compact_fast,cell_area_um2,3404.09
knn_scorer_compact_fast,core_area_um2,12448.2
knn_scorer_compact_fast,die_area_um2,13456.6
knn_scorer_compact_fast,excepted_endpoints,0
knn_scorer_compact_fast,exceptions,2
knn_scorer_compact_fast,hold_slack_ns,0.009991
knn_scorer_compact_fast,latency_excess_cycles,-7
knn_scorer_compact_fast,latency_spread_cycles,0
knn_scorer_compact_fast,period_ns,0.833
knn_scorer_compact_fast,pixel_period_excess_cycles,0
knn_scorer_compact_fast,pixel_rate_mpixel_s,150.06
knn_scorer_compact_fast,power_mw,70.1406
knn_scorer_compact_fast,setup_slack_ns,0.024521
knn_scorer_compact_fast,synth_cells,19086
knn_scorer_compact_fast,timed_endpoints,21676
knn_scorer_compact_fast,wire_length_um,215591
knn_scorer_fast,bench_cycles_per_pixel,8
knn_scorer_fast,bench_lanes,8
knn_scorer_fast,bench_latency_cycles,15
knn_scorer_fast,bench_workload_end_ns,9513.28
knn_scorer_fast,bench_workload_start_ns,2589.38
knn_scorer_fast,cell_area_um2,3365.91
knn_scorer_fast,core_area_um2,15700.1
knn_scorer_fast,die_area_um2,16867.2
knn_scorer_fast,excepted_endpoints,0
knn_scorer_fast,exceptions,2
knn_scorer_fast,hold_slack_ns,0.010243
knn_scorer_fast,latency_excess_cycles,-7
knn_scorer_fast,latency_spread_cycles,0
knn_scorer_fast,period_ns,0.833
knn_scorer_fast,pixel_period_excess_cycles,0
knn_scorer_fast,pixel_rate_mpixel_s,150.06
knn_scorer_fast,power_mw,70.6913
knn_scorer_fast,setup_slack_ns,0.025358
knn_scorer_fast,synth_cells,18722
knn_scorer_fast,timed_endpoints,21676
knn_scorer_fast,wire_length_um,241708
