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
