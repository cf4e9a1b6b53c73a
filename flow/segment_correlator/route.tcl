source [file join [file dirname [info script]] setup.tcl]

read_stage_corners cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $repair_dont_use
set block [ord::get_db_block]

# INPUT DIODES
# The top's wires end on the input pins, and the top sees the gates behind them only through the abstract's antenna
# areas, which not every abstract writer gives. Each input gets a diode beside its pin.
set diode_master [[ord::get_db] findMaster $diode_cell]
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  set diode [odb::dbInst_create $block $diode_master "input_diode_[incr diodes]"]
  [$diode findITerm A] connect [$bterm getNet]
  set pin_box [$bterm getBBox]
  $diode setLocation [$pin_box xMin] [expr {[$pin_box yMin] - [$diode_master getHeight]}]
  $diode setPlacementStatus PLACED
}
puts "ROUTE: $diodes input diodes"
detailed_placement
global_connect

# GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
report_to $build_dir/route/global_route.rpt \
  global_route -congestion_report_file $build_dir/route/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# Hold is left as the tree stage repaired it. The global routes of the clock trunks into the bank channels time
# about 0.3 ns slower than their detailed routes, so hold repair here pads scan paths that meet once routed.
estimate_parasitics -global_routing
report_to $build_dir/route/before_repair.rpt report_worst_slack -max -digits 3
report_to $build_dir/route/before_repair.rpt -append report_worst_slack -min -digits 3
global_route -start_incremental
repair_design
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
