source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib kit_update.tcl]
source [file join [file dirname [info script]] .. lib metal.tcl]

# START
# The spare base's routed database, timed on its own extraction.
read_views_at [list $slow_corner $fast_corner]
read_db $::env(FLOW_START)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set folder $build_dir/metal
file mkdir $folder
extract_for_timing $folder/start.spef

# DETECT SELECT
# The state buffer's entries take the update unit's detect bit, which a NOR2B forms from the correlated branch
# (the M-of-N test) and from a NOR2 of the correlated flag and the hit. That NOR2's hit input is the uncorrelated
# branch, off the popcount path.
set entry [find_cell {u_state_buffer.g_entry[0].entry[16]$_DFF_P_}]
set detect [driver_cell [pin_net $entry D]]
expect_master $detect sg13g2_nor2b_*
set branch [driver_cell [pin_net $detect A]]
expect_master $branch sg13g2_nor2_*
set correlated [find_cell {u_update.select_correlated$_DFF_P_}]
set missed [find_cell {u_update.select_missed$_DFF_P_}]
if {[source_register [pin_net $branch A]] ne $correlated} {
  error "METAL: [$branch getName]/A does not come from [$correlated getName]"
}
set hit [pin_net $branch B]
if {[source_register $hit] ne ""} {
  error "METAL: [$branch getName]/B comes from a register, not from the hit compare"
}

# SLACK ON THE SPARE BASE
# The new AND2 goes in series with the hit input. Its path must keep 0.1 ns after the change, so the slack through
# that input and through the popcount input is read first.
set branch_pin [$branch getName]/B
set popcount_pin [$detect getName]/B_N
set hit_slack [worst_slack_through $branch_pin max]
set popcount_slack [worst_slack_through $popcount_pin max]
puts [format "METAL: slack through %s %.3f ns (hit), through %s %.3f ns (popcount)" $branch_pin $hit_slack \
  $popcount_pin $popcount_slack]

# CHANGE
# detect = correlated ? M-of-N : hit & missed, so a cell inside the minimum range, neither correlated nor missed,
# reports no detection.
lassign [inst_centre $branch] x y
lassign [nearest_spare and2 $x $y] gate distance
puts [format "METAL: spare %s, %.1f um from %s" [$gate getName] $distance [$branch getName]]
set gated_hit [new_net min_range_detect_hit]
move_pin $gate A $hit
move_pin $gate B [output_net $missed]
move_pin $gate X $gated_hit
move_pin $branch B $gated_hit

set nets [write_metal_patch $folder]
set channel [open $folder/change.txt w]
puts $channel "spare [$gate getName] [[$gate getMaster] getName] [format %.1f $distance]"
puts $channel "point $branch_pin"
puts $channel [format "slack_before %.3f" $hit_slack]
puts $channel [format "popcount_slack %.3f" $popcount_slack]
puts $channel "nets [join $nets]"
close $channel
