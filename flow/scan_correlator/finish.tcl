source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib clock.tcl]

read_stage_corners route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# FILL
filler_placement $fill_cells
global_connect
check_placement

# FINAL DATABASE
# The database and the DEF are written before extraction, which drops the router's patches.
set folder $build_dir/final
file mkdir $folder
write_db $folder/final.odb
write_def $folder/final.def
write_verilog $folder/final.v

# CHECKS
drt::check_drc -output_file $build_dir/final/drc.rpt
report_to $build_dir/final/antenna.rpt check_antennas
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/final/$net.rpt
}

# TIMING AFTER EXTRACTION
extract_for_timing $build_dir/final/final.spef
foreach corner [list $slow_corner $fast_corner] {
  report_to $build_dir/final/clock_$corner.rpt report_clock_latency -scenes $corner -include_internal_latency -digits 3
  report_to $build_dir/final/clock_$corner.rpt -append report_clock_skew -scenes $corner -digits 3
}
report_clock_arrivals $build_dir/final/arrivals.rpt {clk_core clk_cfg clk_det} [list $slow_corner $fast_corner]
report_to $build_dir/final/summary.rpt report_worst_slack -max -digits 3
report_to $build_dir/final/summary.rpt -append report_tns -digits 3
report_to $build_dir/final/summary.rpt -append report_worst_slack -min -digits 3
report_to $build_dir/final/summary.rpt -append report_tns -min -digits 3
report_to $build_dir/final/summary.rpt -append report_design_area
report_to $build_dir/final/limits.rpt report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_paths $build_dir/final/worst_paths.rpt 20
