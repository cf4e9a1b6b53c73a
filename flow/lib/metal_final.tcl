source [file join [file dirname [info script]] .. $::env(FLOW_LEVEL) setup.tcl]
source [file join [file dirname [info script]] kit_update.tcl]

# FINAL DATABASE
# The spliced DEF holds the spare base's cells and wiring with the change's nets routed anew.
read_views_at [list $slow_corner $fast_corner]
read_def $build_dir/metal/final.def
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set folder $build_dir/final
file mkdir $folder
file copy -force $build_dir/metal/final.def $folder/final.def
write_db $folder/final.odb
write_verilog $folder/final.v

# CHECKS
drt::check_drc -output_file $folder/drc.rpt
report_to $folder/antenna.rpt check_antennas
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $folder/$net.rpt
}

# TIMING AFTER EXTRACTION
extract_for_timing $folder/final.spef
foreach corner [list $slow_corner $fast_corner] {
  report_to $folder/clock_$corner.rpt report_clock_latency -corner $corner -digits 3
  report_to $folder/clock_$corner.rpt -append report_clock_skew -corner $corner -digits 3
}
report_to $folder/summary.rpt report_worst_slack -max -digits 3
report_to $folder/summary.rpt -append report_tns -digits 3
report_to $folder/summary.rpt -append report_worst_slack -min -digits 3
report_to $folder/summary.rpt -append report_tns -min -digits 3
report_to $folder/summary.rpt -append report_design_area
report_to $folder/limits.rpt report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_paths $folder/worst_paths.rpt 20

# THE CHANGED PATH
set channel [open $build_dir/metal/change.txt]
set point [lindex [regexp -inline -line {^point (\S+)} [read $channel]] 1]
close $channel
report_to $folder/change_paths.rpt report_checks -through [get_pins $point] -path_delay max -digits 3 \
  -fields {capacitance slew fanout}
report_to $folder/change_paths.rpt -append report_checks -through [get_pins $point] -path_delay min -digits 3
