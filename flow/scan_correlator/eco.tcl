source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib kit_update.tcl]
source [file join [file dirname [info script]] .. lib clock.tcl]

# START
# The frozen design's routed and filled database, timed with the updated kit and the partition's ECO views.
read_views_at [list $slow_corner $fast_corner]
read_db $::env(FLOW_START)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use [concat $repair_dont_use $kit_banned_cells]
set folder $build_dir/eco
file mkdir $folder

remove_fillers
set before [layout_snapshot]
extract_for_timing $folder/start.spef
report_to $folder/start.rpt report_worst_slack -max -digits 3
report_to $folder/start.rpt -append report_worst_slack -min -digits 3
report_to $folder/start.rpt -append report_check_types -max_slew -max_capacitance -max_fanout -violators

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# BANNED CELLS
set swapped [swap_banned_cells]
puts "ECO: [llength $swapped] banned instances swapped"
set dangling [remove_dangling_buffers]
puts "ECO: [llength $dangling] buffers without a load removed: $dangling"

# REPAIR
# The layout is timed on its own extraction here, so hold needs less margin than at the clock tree, and every
# hold buffer counts against the cells that the ECO may change. Port nets keep their buffers, and the inputs on
# clk_core keep the early offset that flat timing needs, as at the clock tree.
if {![info exists eco_hold_margin]} {
  set eco_hold_margin 0.02
}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set_dont_touch [get_nets [$net getName]]
  }
}
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_shift_mode eco
repair_timing -setup -setup_margin $setup_margin
set core_inputs [get_ports -filter "direction == input" {fill_* wb_* conv_*}]
set_input_delay {*}[at_mean_arrival clk_core] -min -$flat_input_offset -add_delay $core_inputs
repair_timing -hold -hold_margin $eco_hold_margin
read_constraints
place_changed_cells $before
check_placement

# ROUTING OF THE CHANGED NETS
lassign [changed_nets $before] changed_cells changed
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength $changed_cells] cells changed, [llength $changed] nets to route again"
global_route -end_incremental -congestion_report_file $folder/congestion.rpt
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_placement
detailed_route -output_drc $folder/drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $max_routing_layer \
  -verbose 1
report_to $folder/antenna.rpt check_antennas

# FILL
filler_placement $fill_cells
global_connect
check_placement

# FINAL DATABASE
set folder $build_dir/final
file mkdir $folder
write_db $folder/final.odb
write_def $folder/final.def
write_verilog $folder/final.v
set channel [open $build_dir/eco/changes.txt w]
puts $channel "swapped [llength $swapped]"
puts $channel "dangling_removed [llength $dangling]"
puts $channel "banned_left [llength [banned_instances]]"
puts $channel "cells_changed [llength $changed_cells]"
puts $channel "nets_routed [llength $changed]"
close $channel

# CHECKS
drt::check_drc -output_file $folder/drc.rpt
report_to $folder/antenna.rpt check_antennas
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $folder/$net.rpt
}

# TIMING AFTER EXTRACTION
extract_for_timing $folder/final.spef
foreach corner [list $slow_corner $fast_corner] {
  report_to $folder/clock_$corner.rpt report_clock_latency -scenes $corner -include_internal_latency -digits 3
  report_to $folder/clock_$corner.rpt -append report_clock_skew -scenes $corner -digits 3
}
report_clock_arrivals $folder/arrivals.rpt {clk_core clk_cfg clk_det} [list $slow_corner $fast_corner]
report_to $folder/summary.rpt report_worst_slack -max -digits 3
report_to $folder/summary.rpt -append report_tns -digits 3
report_to $folder/summary.rpt -append report_worst_slack -min -digits 3
report_to $folder/summary.rpt -append report_tns -min -digits 3
report_to $folder/summary.rpt -append report_design_area
report_to $folder/limits.rpt report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_paths $folder/worst_paths.rpt 20

unset_path_exceptions -setup -from [get_ports scan_in*]
set ::env(SIGNOFF_MODE) shift
read_constraints
report_to $folder/shift.rpt report_worst_slack -max -digits 3
report_to $folder/shift.rpt -append report_worst_slack -min -digits 3
