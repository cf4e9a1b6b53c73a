source [file join [file dirname [info script]] setup.tcl]

read_stage_corners place
read_constraints
set_dont_use $repair_dont_use

# PORT BUFFERS
# Every port that switches gets a buffer of its own, so the top sees one pin load and one driver. Inputs held by
# case analysis are left out and keep their own trees.
buffer_ports -inputs -outputs
detailed_placement

# GATED GROUPS
if {[info exists clock_gates_at_sinks] && $clock_gates_at_sinks} {
  place_clock_gates
}

# CLOCK TREE
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $clock_cluster_size {*}[tool_options clock_tree_synthesis]
set_propagated_clock [all_clocks]
report_to $build_dir/cts/tree.rpt report_cts

# PORT BUDGETS
# The budgets count from the mean arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_to $build_dir/cts/before_repair.rpt report_worst_slack -max -digits 3
report_to $build_dir/cts/before_repair.rpt -append report_worst_slack -min -digits 3
report_to $build_dir/cts/before_repair.rpt -append report_tns -digits 3

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# TIMING
estimate_parasitics -placement
report_to $build_dir/cts/skew.rpt report_clock_skew -digits 3
report_to $build_dir/cts/skew.rpt -append report_clock_latency -digits 3
report_to $build_dir/cts/summary.rpt report_worst_slack -max -digits 3
report_to $build_dir/cts/summary.rpt -append report_tns -digits 3
report_to $build_dir/cts/summary.rpt -append report_worst_slack -min -digits 3
report_to $build_dir/cts/summary.rpt -append report_tns -min -digits 3
report_to $build_dir/cts/summary.rpt -append report_design_area
report_worst_paths $build_dir/cts/worst_paths.rpt 20
save_stage cts
