name,figure,value
scan_correlator,bench_throughput,1
scan_correlator,cell_area_um2,406360
scan_correlator,core_area_um2,8.5264e+06
scan_correlator,die_area_um2,8.62255e+06
scan_correlator,excepted_endpoints,1618
scan_correlator,exceptions,9
scan_correlator,hold_slack_ns,0.082016
scan_correlator,max_delays_ns,8
scan_correlator,period_ns,8.695
scan_correlator,power_mw,103.044
scan_correlator,setup_slack_ns,0.80019
scan_correlator,synth_cells,17152
scan_correlator,timed_endpoints,17559
scan_correlator,wire_length_um,2.31431e+06
scan_correlator_125,bench_throughput,1
scan_correlator_125,cell_area_um2,413558
scan_correlator_125,core_area_um2,8.5264e+06
scan_correlator_125,die_area_um2,8.62255e+06
scan_correlator_125,excepted_endpoints,1666
scan_correlator_125,exceptions,9
scan_correlator_125,hold_slack_ns,0.10233
scan_correlator_125,max_delays_ns,8
scan_correlator_125,period_ns,8
scan_correlator_125,power_mw,114.139
scan_correlator_125,setup_slack_ns,0.47223
scan_correlator_125,synth_cells,17325
scan_correlator_125,timed_endpoints,17657
scan_correlator_125,wire_length_um,2.375e+06
scan_correlator_blanking,bench_throughput,1
scan_correlator_blanking,cell_area_um2,415235
scan_correlator_blanking,core_area_um2,8.5264e+06
scan_correlator_blanking,die_area_um2,8.62255e+06
scan_correlator_blanking,eco_changed_pct,1.86625
scan_correlator_blanking,eco_nets_rerouted,705
scan_correlator_blanking,excepted_endpoints,1666
scan_correlator_blanking,exceptions,9
scan_correlator_blanking,hold_slack_ns,0.039928
scan_correlator_blanking,max_delays_ns,8
scan_correlator_blanking,period_ns,8.695
scan_correlator_blanking,power_mw,105.868
scan_correlator_blanking,setup_slack_ns,0.552214
scan_correlator_blanking,synth_cells,17351
scan_correlator_blanking,timed_endpoints,17657
scan_correlator_blanking,wire_length_um,2.39658e+06
scan_correlator_compact,bench_throughput,1
scan_correlator_compact,cell_area_um2,393866
scan_correlator_compact,core_area_um2,6.59649e+06
scan_correlator_compact,die_area_um2,6.6812e+06
scan_correlator_compact,excepted_endpoints,1700
scan_correlator_compact,exceptions,9
scan_correlator_compact,hold_slack_ns,0.092843
scan_correlator_compact,max_delays_ns,8
scan_correlator_compact,period_ns,8.695
scan_correlator_compact,power_mw,82.4124
scan_correlator_compact,setup_slack_ns,0.848991
scan_correlator_compact,synth_cells,13860
scan_correlator_compact,timed_endpoints,17855
scan_correlator_compact,wire_length_um,2.1151e+06
scan_correlator_eco,bench_throughput,1
scan_correlator_eco,cell_area_um2,409029
scan_correlator_eco,core_area_um2,8.5264e+06
scan_correlator_eco,die_area_um2,8.62255e+06
scan_correlator_eco,eco_added_removed_pct,1.22821
scan_correlator_eco,eco_nets_rerouted,569
scan_correlator_eco,excepted_endpoints,1618
scan_correlator_eco,exceptions,9
scan_correlator_eco,hold_slack_ns,0.046898
scan_correlator_eco,max_delays_ns,8
scan_correlator_eco,period_ns,8.695
scan_correlator_eco,power_mw,105.781
scan_correlator_eco,setup_slack_ns,0.60903
scan_correlator_eco,synth_cells,17152
scan_correlator_eco,timed_endpoints,17559
scan_correlator_eco,wire_length_um,2.31967e+06
scan_correlator_lp,bench_throughput,1
scan_correlator_lp,cell_area_um2,405052
scan_correlator_lp,core_area_um2,8.5264e+06
scan_correlator_lp,die_area_um2,8.62255e+06
scan_correlator_lp,excepted_endpoints,1700
scan_correlator_lp,exceptions,9
scan_correlator_lp,hold_slack_ns,0.07313
scan_correlator_lp,max_delays_ns,8
scan_correlator_lp,period_ns,8.695
scan_correlator_lp,power_mw,83.5323
scan_correlator_lp,setup_slack_ns,0.418719
scan_correlator_lp,synth_cells,13860
scan_correlator_lp,timed_endpoints,17855
scan_correlator_lp,wire_length_um,2.32747e+06
scan_correlator_metal,bench_throughput,1
scan_correlator_metal,cell_area_um2,424404
scan_correlator_metal,core_area_um2,8.5264e+06
scan_correlator_metal,die_area_um2,8.62255e+06
scan_correlator_metal,excepted_endpoints,1666
scan_correlator_metal,exceptions,9
scan_correlator_metal,hold_slack_ns,0.041343
scan_correlator_metal,max_delays_ns,8
scan_correlator_metal,metal_cells_added,0
scan_correlator_metal,metal_cells_removed,0
scan_correlator_metal,metal_nets_rerouted,4
scan_correlator_metal,period_ns,8.695
scan_correlator_metal,power_mw,105.892
scan_correlator_metal,setup_slack_ns,0.549072
scan_correlator_metal,synth_cells,17363
scan_correlator_metal,timed_endpoints,17657
scan_correlator_metal,wire_length_um,2.40351e+06
scan_correlator_spares,bench_throughput,1
scan_correlator_spares,cell_area_um2,424404
scan_correlator_spares,core_area_um2,8.5264e+06
scan_correlator_spares,die_area_um2,8.62255e+06
scan_correlator_spares,excepted_endpoints,1666
scan_correlator_spares,exceptions,9
scan_correlator_spares,hold_slack_ns,0.040101
scan_correlator_spares,max_delays_ns,8
scan_correlator_spares,period_ns,8.695
scan_correlator_spares,power_mw,105.889
scan_correlator_spares,setup_slack_ns,0.549135
scan_correlator_spares,spare_cells_removed,0
scan_correlator_spares,synth_cells,17351
scan_correlator_spares,timed_endpoints,17657
scan_correlator_spares,wire_length_um,2.40334e+06
segment_correlator,bench_cordic_iterations,16
segment_correlator,bench_latency_cycles,24
segment_correlator,bench_throughput,1
segment_correlator,cell_area_um2,293310
segment_correlator,core_area_um2,1.58567e+06
segment_correlator,die_area_um2,1.62514e+06
segment_correlator,excepted_endpoints,4
segment_correlator,exceptions,3
segment_correlator,hold_slack_ns,0.082455
segment_correlator,latency_beyond_cordic_cycles,8
segment_correlator,period_ns,8.695
segment_correlator,power_mw,18.7553
segment_correlator,setup_slack_ns,1.06005
segment_correlator,synth_cells,11095
segment_correlator,timed_endpoints,12122
segment_correlator,wire_length_um,1.01667e+06
segment_correlator_125,bench_cordic_iterations,16
segment_correlator_125,bench_latency_cycles,24
segment_correlator_125,bench_throughput,1
segment_correlator_125,cell_area_um2,295506
segment_correlator_125,core_area_um2,1.58567e+06
segment_correlator_125,die_area_um2,1.62514e+06
segment_correlator_125,excepted_endpoints,4
segment_correlator_125,exceptions,3
segment_correlator_125,hold_slack_ns,0.036645
segment_correlator_125,latency_beyond_cordic_cycles,8
segment_correlator_125,period_ns,8
segment_correlator_125,power_mw,20.8133
segment_correlator_125,setup_slack_ns,0.578083
segment_correlator_125,synth_cells,11002
segment_correlator_125,timed_endpoints,12122
segment_correlator_125,wire_length_um,1.04444e+06
segment_correlator_compact,bench_cordic_iterations,16
segment_correlator_compact,bench_latency_cycles,24
segment_correlator_compact,bench_throughput,1
segment_correlator_compact,cell_area_um2,305031
segment_correlator_compact,core_area_um2,1.21516e+06
segment_correlator_compact,die_area_um2,1.24974e+06
segment_correlator_compact,excepted_endpoints,4
segment_correlator_compact,exceptions,3
segment_correlator_compact,hold_slack_ns,0.037597
segment_correlator_compact,latency_beyond_cordic_cycles,8
segment_correlator_compact,period_ns,8.695
segment_correlator_compact,power_mw,15.8664
segment_correlator_compact,setup_slack_ns,0.611854
segment_correlator_compact,synth_cells,11344
segment_correlator_compact,timed_endpoints,12264
segment_correlator_compact,wire_length_um,1.08259e+06
segment_correlator_eco,bench_cordic_iterations,16
segment_correlator_eco,bench_latency_cycles,24
segment_correlator_eco,bench_throughput,1
segment_correlator_eco,cell_area_um2,297219
segment_correlator_eco,core_area_um2,1.58567e+06
segment_correlator_eco,die_area_um2,1.62514e+06
segment_correlator_eco,eco_added_removed_pct,0.63785
segment_correlator_eco,eco_nets_rerouted,2621
segment_correlator_eco,excepted_endpoints,4
segment_correlator_eco,exceptions,3
segment_correlator_eco,hold_slack_ns,0.057649
segment_correlator_eco,latency_beyond_cordic_cycles,8
segment_correlator_eco,period_ns,8.695
segment_correlator_eco,power_mw,19.2718
segment_correlator_eco,setup_slack_ns,0.936277
segment_correlator_eco,synth_cells,11095
segment_correlator_eco,timed_endpoints,12122
segment_correlator_eco,wire_length_um,1.02041e+06
segment_correlator_lp,bench_cordic_iterations,16
segment_correlator_lp,bench_latency_cycles,24
segment_correlator_lp,bench_throughput,1
segment_correlator_lp,cell_area_um2,308629
segment_correlator_lp,core_area_um2,1.58567e+06
segment_correlator_lp,die_area_um2,1.62514e+06
segment_correlator_lp,excepted_endpoints,4
segment_correlator_lp,exceptions,3
segment_correlator_lp,hold_slack_ns,0.006931
segment_correlator_lp,latency_beyond_cordic_cycles,8
segment_correlator_lp,period_ns,8.695
segment_correlator_lp,power_mw,15.9927
segment_correlator_lp,setup_slack_ns,0.854094
segment_correlator_lp,synth_cells,11344
segment_correlator_lp,timed_endpoints,12264
segment_correlator_lp,wire_length_um,1.07006e+06
segment_correlator_metal,bench_cordic_iterations,16
segment_correlator_metal,bench_latency_cycles,24
segment_correlator_metal,bench_throughput,1
segment_correlator_metal,cell_area_um2,303734
segment_correlator_metal,core_area_um2,1.58567e+06
segment_correlator_metal,die_area_um2,1.62514e+06
segment_correlator_metal,excepted_endpoints,4
segment_correlator_metal,exceptions,3
segment_correlator_metal,hold_slack_ns,0.057666
segment_correlator_metal,latency_beyond_cordic_cycles,8
segment_correlator_metal,metal_cells_added,0
segment_correlator_metal,metal_cells_removed,0
segment_correlator_metal,metal_nets_rerouted,5
segment_correlator_metal,period_ns,8.695
segment_correlator_metal,power_mw,19.2757
segment_correlator_metal,setup_slack_ns,0.936036
segment_correlator_metal,synth_cells,11103
segment_correlator_metal,timed_endpoints,12122
segment_correlator_metal,wire_length_um,1.02507e+06
segment_correlator_spares,bench_cordic_iterations,16
segment_correlator_spares,bench_latency_cycles,24
segment_correlator_spares,bench_throughput,1
segment_correlator_spares,cell_area_um2,303734
segment_correlator_spares,core_area_um2,1.58567e+06
segment_correlator_spares,die_area_um2,1.62514e+06
segment_correlator_spares,excepted_endpoints,4
segment_correlator_spares,exceptions,3
segment_correlator_spares,hold_slack_ns,0.057666
segment_correlator_spares,latency_beyond_cordic_cycles,8
segment_correlator_spares,period_ns,8.695
segment_correlator_spares,power_mw,19.2751
segment_correlator_spares,setup_slack_ns,0.936036
segment_correlator_spares,spare_cells_removed,0
segment_correlator_spares,synth_cells,11095
segment_correlator_spares,timed_endpoints,12122
segment_correlator_spares,wire_length_um,1.02486e+06
