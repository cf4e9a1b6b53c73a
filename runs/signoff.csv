name,figure,value
scan_correlator,bench_throughput,1
scan_correlator,cell_area_um2,409169
scan_correlator,core_area_um2,8.5264e+06
scan_correlator,die_area_um2,8.62255e+06
scan_correlator,excepted_endpoints,1618
scan_correlator,exceptions,9
scan_correlator,hold_slack_ns,0.089745
scan_correlator,max_delays_ns,8
scan_correlator,period_ns,8.695
scan_correlator,power_mw,105.39
scan_correlator,setup_slack_ns,0.560842
scan_correlator,synth_cells,17045
scan_correlator,timed_endpoints,17559
scan_correlator,wire_length_um,2.31339e+06
scan_correlator_125,bench_throughput,1
scan_correlator_125,cell_area_um2,419290
scan_correlator_125,core_area_um2,8.5264e+06
scan_correlator_125,die_area_um2,8.62255e+06
scan_correlator_125,excepted_endpoints,1666
scan_correlator_125,exceptions,9
scan_correlator_125,hold_slack_ns,0.033607
scan_correlator_125,max_delays_ns,8
scan_correlator_125,period_ns,8
scan_correlator_125,power_mw,115.248
scan_correlator_125,setup_slack_ns,0.175887
scan_correlator_125,synth_cells,17361
scan_correlator_125,timed_endpoints,17657
scan_correlator_125,wire_length_um,2.36472e+06
scan_correlator_blanking,bench_throughput,1
scan_correlator_blanking,cell_area_um2,418177
scan_correlator_blanking,core_area_um2,8.5264e+06
scan_correlator_blanking,die_area_um2,8.62255e+06
scan_correlator_blanking,eco_changed_pct,1.39593
scan_correlator_blanking,eco_nets_rerouted,607
scan_correlator_blanking,excepted_endpoints,1666
scan_correlator_blanking,exceptions,9
scan_correlator_blanking,hold_slack_ns,0.073289
scan_correlator_blanking,max_delays_ns,8
scan_correlator_blanking,period_ns,8.695
scan_correlator_blanking,power_mw,108.156
scan_correlator_blanking,setup_slack_ns,0.211194
scan_correlator_blanking,synth_cells,17380
scan_correlator_blanking,timed_endpoints,17657
scan_correlator_blanking,wire_length_um,2.39529e+06
scan_correlator_compact,bench_throughput,1
scan_correlator_compact,cell_area_um2,396521
scan_correlator_compact,core_area_um2,6.59649e+06
scan_correlator_compact,die_area_um2,6.6812e+06
scan_correlator_compact,excepted_endpoints,1700
scan_correlator_compact,exceptions,9
scan_correlator_compact,hold_slack_ns,0.047986
scan_correlator_compact,max_delays_ns,8
scan_correlator_compact,period_ns,8.695
scan_correlator_compact,power_mw,82.1172
scan_correlator_compact,setup_slack_ns,0.933592
scan_correlator_compact,synth_cells,13881
scan_correlator_compact,timed_endpoints,17855
scan_correlator_compact,wire_length_um,2.12721e+06
scan_correlator_eco,bench_throughput,1
scan_correlator_eco,cell_area_um2,413144
scan_correlator_eco,core_area_um2,8.5264e+06
scan_correlator_eco,die_area_um2,8.62255e+06
scan_correlator_eco,eco_added_removed_pct,1.89053
scan_correlator_eco,eco_nets_rerouted,804
scan_correlator_eco,excepted_endpoints,1618
scan_correlator_eco,exceptions,9
scan_correlator_eco,hold_slack_ns,0.066928
scan_correlator_eco,max_delays_ns,8
scan_correlator_eco,period_ns,8.695
scan_correlator_eco,power_mw,107.912
scan_correlator_eco,setup_slack_ns,0.23799
scan_correlator_eco,synth_cells,17045
scan_correlator_eco,timed_endpoints,17559
scan_correlator_eco,wire_length_um,2.31862e+06
scan_correlator_lp,bench_throughput,1
scan_correlator_lp,cell_area_um2,406311
scan_correlator_lp,core_area_um2,8.5264e+06
scan_correlator_lp,die_area_um2,8.62255e+06
scan_correlator_lp,excepted_endpoints,1700
scan_correlator_lp,exceptions,9
scan_correlator_lp,hold_slack_ns,0.084269
scan_correlator_lp,max_delays_ns,8
scan_correlator_lp,period_ns,8.695
scan_correlator_lp,power_mw,82.2771
scan_correlator_lp,setup_slack_ns,0.838929
scan_correlator_lp,synth_cells,13881
scan_correlator_lp,timed_endpoints,17855
scan_correlator_lp,wire_length_um,2.31688e+06
scan_correlator_metal,bench_throughput,1
scan_correlator_metal,cell_area_um2,426624
scan_correlator_metal,core_area_um2,8.5264e+06
scan_correlator_metal,die_area_um2,8.62255e+06
scan_correlator_metal,excepted_endpoints,1666
scan_correlator_metal,exceptions,9
scan_correlator_metal,hold_slack_ns,0.072237
scan_correlator_metal,max_delays_ns,8
scan_correlator_metal,metal_cells_added,0
scan_correlator_metal,metal_cells_removed,0
scan_correlator_metal,metal_nets_rerouted,4
scan_correlator_metal,period_ns,8.695
scan_correlator_metal,power_mw,108.181
scan_correlator_metal,setup_slack_ns,0.197222
scan_correlator_metal,synth_cells,17323
scan_correlator_metal,timed_endpoints,17657
scan_correlator_metal,wire_length_um,2.4017e+06
scan_correlator_spares,bench_throughput,1
scan_correlator_spares,cell_area_um2,426624
scan_correlator_spares,core_area_um2,8.5264e+06
scan_correlator_spares,die_area_um2,8.62255e+06
scan_correlator_spares,excepted_endpoints,1666
scan_correlator_spares,exceptions,9
scan_correlator_spares,hold_slack_ns,0.073254
scan_correlator_spares,max_delays_ns,8
scan_correlator_spares,period_ns,8.695
scan_correlator_spares,power_mw,108.177
scan_correlator_spares,setup_slack_ns,0.208876
scan_correlator_spares,spare_cells_removed,0
scan_correlator_spares,synth_cells,17380
scan_correlator_spares,timed_endpoints,17657
scan_correlator_spares,wire_length_um,2.40156e+06
segment_correlator,bench_cordic_iterations,16
segment_correlator,bench_latency_cycles,24
segment_correlator,bench_throughput,1
segment_correlator,cell_area_um2,294934
segment_correlator,core_area_um2,1.58567e+06
segment_correlator,die_area_um2,1.62514e+06
segment_correlator,excepted_endpoints,4
segment_correlator,exceptions,3
segment_correlator,hold_slack_ns,0.065278
segment_correlator,latency_beyond_cordic_cycles,8
segment_correlator,period_ns,8.695
segment_correlator,power_mw,19.3796
segment_correlator,setup_slack_ns,0.829381
segment_correlator,synth_cells,11112
segment_correlator,timed_endpoints,12122
segment_correlator,wire_length_um,1.06064e+06
segment_correlator_125,bench_cordic_iterations,16
segment_correlator_125,bench_latency_cycles,24
segment_correlator_125,bench_throughput,1
segment_correlator_125,cell_area_um2,294983
segment_correlator_125,core_area_um2,1.58567e+06
segment_correlator_125,die_area_um2,1.62514e+06
segment_correlator_125,excepted_endpoints,4
segment_correlator_125,exceptions,3
segment_correlator_125,hold_slack_ns,0.036126
segment_correlator_125,latency_beyond_cordic_cycles,8
segment_correlator_125,period_ns,8
segment_correlator_125,power_mw,21.0769
segment_correlator_125,setup_slack_ns,0.551005
segment_correlator_125,synth_cells,10964
segment_correlator_125,timed_endpoints,12122
segment_correlator_125,wire_length_um,1.03928e+06
segment_correlator_compact,bench_cordic_iterations,16
segment_correlator_compact,bench_latency_cycles,24
segment_correlator_compact,bench_throughput,1
segment_correlator_compact,cell_area_um2,306625
segment_correlator_compact,core_area_um2,1.21516e+06
segment_correlator_compact,die_area_um2,1.24974e+06
segment_correlator_compact,excepted_endpoints,4
segment_correlator_compact,exceptions,3
segment_correlator_compact,hold_slack_ns,0.036743
segment_correlator_compact,latency_beyond_cordic_cycles,8
segment_correlator_compact,period_ns,8.695
segment_correlator_compact,power_mw,15.7563
segment_correlator_compact,setup_slack_ns,0.542198
segment_correlator_compact,synth_cells,11238
segment_correlator_compact,timed_endpoints,12264
segment_correlator_compact,wire_length_um,1.01487e+06
segment_correlator_eco,bench_cordic_iterations,16
segment_correlator_eco,bench_latency_cycles,24
segment_correlator_eco,bench_throughput,1
segment_correlator_eco,cell_area_um2,298710
segment_correlator_eco,core_area_um2,1.58567e+06
segment_correlator_eco,die_area_um2,1.62514e+06
segment_correlator_eco,eco_added_removed_pct,0.265939
segment_correlator_eco,eco_nets_rerouted,2924
segment_correlator_eco,excepted_endpoints,4
segment_correlator_eco,exceptions,3
segment_correlator_eco,hold_slack_ns,0.05676
segment_correlator_eco,latency_beyond_cordic_cycles,8
segment_correlator_eco,period_ns,8.695
segment_correlator_eco,power_mw,19.8397
segment_correlator_eco,setup_slack_ns,0.785426
segment_correlator_eco,synth_cells,11112
segment_correlator_eco,timed_endpoints,12122
segment_correlator_eco,wire_length_um,1.066e+06
segment_correlator_lp,bench_cordic_iterations,16
segment_correlator_lp,bench_latency_cycles,24
segment_correlator_lp,bench_throughput,1
segment_correlator_lp,cell_area_um2,305628
segment_correlator_lp,core_area_um2,1.58567e+06
segment_correlator_lp,die_area_um2,1.62514e+06
segment_correlator_lp,excepted_endpoints,4
segment_correlator_lp,exceptions,3
segment_correlator_lp,hold_slack_ns,0.032957
segment_correlator_lp,latency_beyond_cordic_cycles,8
segment_correlator_lp,period_ns,8.695
segment_correlator_lp,power_mw,15.6506
segment_correlator_lp,setup_slack_ns,0.942611
segment_correlator_lp,synth_cells,11238
segment_correlator_lp,timed_endpoints,12264
segment_correlator_lp,wire_length_um,1.04657e+06
segment_correlator_metal,bench_cordic_iterations,16
segment_correlator_metal,bench_latency_cycles,24
segment_correlator_metal,bench_throughput,1
segment_correlator_metal,cell_area_um2,305226
segment_correlator_metal,core_area_um2,1.58567e+06
segment_correlator_metal,die_area_um2,1.62514e+06
segment_correlator_metal,excepted_endpoints,4
segment_correlator_metal,exceptions,3
segment_correlator_metal,hold_slack_ns,0.056902
segment_correlator_metal,latency_beyond_cordic_cycles,8
segment_correlator_metal,metal_cells_added,0
segment_correlator_metal,metal_cells_removed,0
segment_correlator_metal,metal_nets_rerouted,4
segment_correlator_metal,period_ns,8.695
segment_correlator_metal,power_mw,19.8447
segment_correlator_metal,setup_slack_ns,0.78545
segment_correlator_metal,synth_cells,11112
segment_correlator_metal,timed_endpoints,12122
segment_correlator_metal,wire_length_um,1.0705e+06
segment_correlator_spares,bench_cordic_iterations,16
segment_correlator_spares,bench_latency_cycles,24
segment_correlator_spares,bench_throughput,1
segment_correlator_spares,cell_area_um2,305226
segment_correlator_spares,core_area_um2,1.58567e+06
segment_correlator_spares,die_area_um2,1.62514e+06
segment_correlator_spares,excepted_endpoints,4
segment_correlator_spares,exceptions,3
segment_correlator_spares,hold_slack_ns,0.056902
segment_correlator_spares,latency_beyond_cordic_cycles,8
segment_correlator_spares,period_ns,8.695
segment_correlator_spares,power_mw,19.8438
segment_correlator_spares,setup_slack_ns,0.78545
segment_correlator_spares,spare_cells_removed,0
segment_correlator_spares,synth_cells,11112
segment_correlator_spares,timed_endpoints,12122
segment_correlator_spares,wire_length_um,1.07027e+06
