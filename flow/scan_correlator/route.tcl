source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib clock.tcl]

read_stage_corners cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $repair_dont_use
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $diode_cell]
set diodes 0

proc add_diode {net x y} {
  set diode [odb::dbInst_create $::block $::diode_master "partition_diode_[incr ::diodes]"]
  [$diode findITerm A] connect $net
  $diode setLocation [expr {round($x)}] [expr {round($y)}]
  $diode setPlacementStatus PLACED
}

# PARTITION DIODES
# check_antennas sees a partition only through the antenna areas of its abstract, which not every abstract writer
# gives, so a net that crosses a partition edge can break the rule in the GDS while the check passes. Every
# partition input gets a diode in the first row above its pin, and every top gate that a partition output drives
# gets one beside it.
set row_offset [expr {round(($block_halo + $row_height) * [dbu])}]
foreach segment [instances_of $block_master] {
  set inst [$block findInst $segment]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set pin_box [$iterm getBBox]
    if {[$iterm isInputSignal]} {
      add_diode $net [$pin_box xMin] [expr {[$pin_box yMax] + $row_offset}]
      continue
    }
    foreach load [$net getITerms] {
      set gate [$load getInst]
      if {![$load isInputSignal] || [[$gate getMaster] isBlock]} continue
      lassign [$gate getLocation] x y
      add_diode $net $x $y
    }
  }
}
puts "ROUTE: $diodes partition diodes"
detailed_placement
global_connect

# GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
report_to $build_dir/route/global_route.rpt \
  global_route -congestion_report_file $build_dir/route/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
credit_clock_aim $hold_clock_credit
estimate_parasitics -global_routing
report_to $build_dir/route/before_repair.rpt report_worst_slack -max -digits 3
report_to $build_dir/route/before_repair.rpt -append report_worst_slack -min -digits 3
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_shift_mode route
credit_clock_aim $hold_clock_credit
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/route/congestion_repair.rpt

# ANTENNAS
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_placement

# DETAILED ROUTE
detailed_route -output_drc $build_dir/route/drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $max_routing_layer \
  -verbose 1
report_to $build_dir/route/antenna.rpt check_antennas
save_stage route

# TIMING AFTER EXTRACTION
extract_for_timing $build_dir/route/route.spef
report_to $build_dir/route/summary.rpt report_worst_slack -max -digits 3
report_to $build_dir/route/summary.rpt -append report_tns -digits 3
report_to $build_dir/route/summary.rpt -append report_worst_slack -min -digits 3
report_to $build_dir/route/summary.rpt -append report_tns -min -digits 3
report_to $build_dir/route/summary.rpt -append report_design_area

unset_path_exceptions -setup -from [get_ports scan_in*]
set ::env(SIGNOFF_MODE) shift
read_constraints
report_to $build_dir/route/shift.rpt report_worst_slack -max -digits 3
report_to $build_dir/route/shift.rpt -append report_worst_slack -min -digits 3
