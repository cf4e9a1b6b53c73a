source [file join [file dirname [info script]] kit_update.tcl]
source [file join [file dirname [info script]] spares.tcl]

# START
# Release 1.1's routed database of the level, timed with the updated kit (and at the top with the spare base's
# partition views).
read_views_at [list $slow_corner $fast_corner]
read_db $::env(FLOW_START)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set folder $build_dir/spares
file mkdir $folder

remove_fillers
set before [layout_snapshot]
extract_for_timing $folder/start.spef
report_to $folder/start.rpt report_worst_slack -max -digits 3
report_to $folder/start.rpt -append report_worst_slack -min -digits 3

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# CLUSTER CENTRES
lassign $spare_halo halo_x halo_y
write_spare_plan $folder/plan.txt $halo_x $halo_y
puts [exec $::env(FLOW_PYTHON) [file join [file dirname [info script]] spare_clusters.py] $folder/plan.txt \
  $folder/centres.txt --radius $spare_plan_radius]
set centres [read_spare_centres $folder/centres.txt]

# SPARE CELLS
# Every cell of the start is locked while the spares are legalized into the free sites nearest their centre.
set spares {}
set index 0
foreach centre $centres {
  lassign $centre x y
  lappend spares {*}[add_spare_cluster $index $x $y]
  incr index
}
place_changed_cells $before
check_placement
foreach inst $spares {
  $inst setPlacementStatus FIRM
}
global_connect

# CLUSTER REACH
# Taken from the placed cells: each cluster's centre is the mean of its cells' centres.
set placed_centres {}
for {set cluster 0} {$cluster < [llength $centres]} {incr cluster} {
  set xs {}
  set ys {}
  foreach inst $spares {
    if {[string match [format spare_c%02d_* $cluster] [$inst getName]]} {
      lassign [inst_centre $inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  lappend placed_centres [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
lassign [spare_reach_report $placed_centres] worst worst_name
puts [format "SPARES: %d clusters, %d cells, farthest register %s at %.1f um" [llength $centres] [llength $spares] \
  $worst_name $worst]
if {$worst > $spare_reach} {
  error "SPARES: $worst_name lies [format %.1f $worst] um from its nearest cluster, over $spare_reach um"
}

# ROUTING OF THE TIE NETS
lassign [changed_nets $before] changed_cells changed
puts "SPARES: [llength $changed_cells] cells added, [llength $changed] nets to route"
global_route -end_incremental -congestion_report_file $folder/congestion.rpt
detailed_route -output_drc $folder/drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $max_routing_layer \
  -verbose 1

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
set channel [open $build_dir/spares/spares.txt w]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares] {
  lassign [inst_centre $inst] x y
  puts $channel [format "%s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] $x $y]
}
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
