source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib clock.tcl]

read_stage_corners place
read_constraints
set_dont_use $repair_dont_use

# PORT BUFFERS
# Every port that switches gets a buffer of its own. Setup repair takes out the buffers on the tightest input
# paths unless their port nets are left alone. Where placement has already given an input port a single buffer,
# buffer_ports adds none, and that buffer may stand far inside the core. An implementation may name the inputs
# (port_buffers_at_ports, a list of patterns) whose single buffer is drawn back to its port, so that the port net
# is short and repair buffers the wire beyond it.
if {[info exists port_buffers_at_ports]} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    set matched 0
    foreach pattern $port_buffers_at_ports {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    set loads [[$bterm getNet] getITerms]
    if {!$matched || [llength $loads] != 1} continue
    set buffer [[lindex $loads 0] getInst]
    if {![string match *_buf_* [[$buffer getMaster] getName]] || [$buffer getPlacementStatus] ne "PLACED"} continue
    set port [$bterm getBBox]
    set x [expr {min(max([$port xCenter], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max([$port yCenter], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr moved
  }
  puts "PORTS: $moved input buffers drawn back to their ports"
}
buffer_ports -inputs -outputs
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set_dont_touch [get_nets [$net getName]]
  }
}
detailed_placement

# GATED GROUPS
if {[info exists clock_gates_at_sinks] && $clock_gates_at_sinks} {
  place_clock_gates
}

# CLOCK TREES
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $clock_cluster_size {*}[tool_options clock_tree_synthesis]
set_propagated_clock [all_clocks]
report_to $build_dir/cts/tree.rpt report_cts

# CLK_CFG BALANCE
# clk_cfg and clk_core are timed together with aligned edges, but the clk_cfg registers sit at the west end and
# their tree comes out about 2 ns shorter. Its root is delayed to the mean arrival of clk_core, which the tree
# builder has already balanced against the partitions' own trees. The two are matched at the fast corner, where
# hold between them binds. At the slow corner clk_cfg then comes about 0.2 ns late, which setup can spare.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
delay_clock clk_cfg clk_core $fast_corner $clock_delay_buffer $clock_balance_tolerance $clock_balance_offset
detailed_placement
report_clock_arrivals $build_dir/cts/arrivals.rpt {clk_core clk_cfg clk_det} [list $slow_corner $fast_corner]

# PORT BUDGETS
read_constraints
credit_clock_aim $hold_clock_credit
estimate_parasitics -placement
report_to $build_dir/cts/before_repair.rpt report_worst_slack -max -digits 3
report_to $build_dir/cts/before_repair.rpt -append report_worst_slack -min -digits 3
report_to $build_dir/cts/before_repair.rpt -append report_tns -digits 3

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin

# SHIFT MODE
# The functional pass after it mends what the shift pass took from functional paths.
repair_shift_mode cts
credit_clock_aim $hold_clock_credit
repair_timing -setup -setup_margin $setup_margin

# HOLD
# Flat timing counts the port budgets from the mean arrival over the registers of both levels, and at the fast
# corner the partitions' flops come about 0.2 ns before the top's. The inputs on clk_core get that much more hold.
set core_inputs [get_ports -filter "direction == input" {fill_* wb_* conv_*}]
set_input_delay {*}[at_mean_arrival clk_core] -min -$flat_input_offset -add_delay $core_inputs
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# TIMING
estimate_parasitics -placement
report_to $build_dir/cts/skew.rpt report_clock_skew -include_internal_latency -digits 3
report_to $build_dir/cts/skew.rpt -append report_clock_latency -include_internal_latency -digits 3
report_to $build_dir/cts/summary.rpt report_worst_slack -max -digits 3
report_to $build_dir/cts/summary.rpt -append report_tns -digits 3
report_to $build_dir/cts/summary.rpt -append report_worst_slack -min -digits 3
report_to $build_dir/cts/summary.rpt -append report_tns -min -digits 3
report_to $build_dir/cts/summary.rpt -append report_design_area
report_worst_paths $build_dir/cts/worst_paths.rpt 20
save_stage cts
