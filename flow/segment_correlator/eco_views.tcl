source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib kit_update.tcl]

set view $::env(FLOW_VIEW)
set corner [dict get [list slow $slow_corner typ $typical_corner fast $fast_corner] $view]
read_views_at [list $corner]
read_db $build_dir/final/final.odb
set folder $build_dir/views
file mkdir $folder

# CONSTRAINTS
# The driving cells name the slow library and would count a port driver into every arc of the model, so the
# views are timed from a copy of the constraints without them.
set original [open $::env(FLOW_SDC)]
set copy [open $folder/views_$view.sdc w]
foreach line [split [read $original] \n] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $copy $line
  }
}
close $original
close $copy
set ::env(FLOW_SDC) $folder/views_$view.sdc
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# TIMING VIEW
extract_for_timing $folder/$view.spef [corner_rules $corner]
write_timing_model -library_name ${level}_$view $folder/${level}_$view.lib
report_to $folder/summary_$view.rpt report_worst_slack -max -digits 3
report_to $folder/summary_$view.rpt -append report_worst_slack -min -digits 3

# ABSTRACT AND NETLIST
# Every layer that the block uses is closed over its outline, so the top routes round it. The supply pins stay
# on TopMetal1.
if {$view eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $folder/$level.lef
  write_verilog $folder/$level.v
}
