name,figure,value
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
