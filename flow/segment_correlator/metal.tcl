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
# The state buffer's entries take the update unit's detect bit from an A21OI. Its B1 input is the correlated branch
# (the M-of-N test, held low for an uncorrelated cell), A2 is the inverted correlated flag, and A1 is the inverted
# hit, so an uncorrelated cell reports its hit. The true hit is the inverter beside it that feeds the entries' hit
# bit.
set entry [find_cell {u_state_buffer.g_entry[0].entry[16]$_DFF_P_}]
set detect [driver_cell [pin_net $entry D]]
expect_master $detect sg13g2_a21oi_*
set correlated [find_cell {u_update.select_correlated$_DFF_P_}]
set missed [find_cell {u_update.select_missed$_DFF_P_}]
set uncorrelated [driver_cell [pin_net $detect A2]]
expect_master $uncorrelated sg13g2_inv_*
if {[source_register [pin_net $uncorrelated A]] ne $correlated} {
  error "METAL: [$detect getName]/A2 is not the inverse of [$correlated getName]"
}
set hit_inverted [pin_net $detect A1]
if {[source_register $hit_inverted] ne ""} {
  error "METAL: [$detect getName]/A1 comes from a register, not from the hit compare"
}
set hit ""
foreach iterm [$hit_inverted getITerms] {
  set inst [$iterm getInst]
  if {[string match sg13g2_inv_* [[$inst getMaster] getName]] && [$iterm getMTerm] ne "NULL"
      && [[$iterm getMTerm] getName] eq "A"} {
    set hit [output_net $inst]
  }
}
if {$hit eq ""} {
  error "METAL: no inverter takes [$hit_inverted getName] to the true hit"
}
set entry_hit [find_cell {u_state_buffer.g_entry[0].entry[8]$_DFF_P_}]
if {[pin_net $entry_hit D] ne $hit} {
  error "METAL: [$hit getName] is not the hit bit of [$entry_hit getName]"
}

# SLACK ON THE SPARE BASE
# The new NAND2 drives the hit input. Its path must keep 0.1 ns after the change, so the slack through that input
# and through the popcount input is read first.
set branch_pin [$detect getName]/A1
set popcount_pin [$detect getName]/B1
set hit_slack [worst_slack_through $branch_pin max]
set popcount_slack [worst_slack_through $popcount_pin max]
puts [format "METAL: slack through %s %.3f ns (hit), through %s %.3f ns (popcount)" $branch_pin $hit_slack \
  $popcount_pin $popcount_slack]

# CHANGE
# detect = correlated ? M-of-N : hit & missed, so a cell inside the minimum range, neither correlated nor missed,
# reports no detection. A1 takes NAND(hit, missed) in place of the inverted hit. The change therefore touches five
# nets: the hit, the window-miss flag, the NAND2's output, the inverted hit that A1 leaves and the tie net that the
# NAND2 leaves.
lassign [inst_centre $detect] x y
lassign [nearest_spare nand2 $x $y] gate distance
puts [format "METAL: spare %s, %.1f um from %s" [$gate getName] $distance [$detect getName]]
set gated_hit [new_net min_range_detect_hit]
move_pin $gate A $hit
move_pin $gate B [output_net $missed]
move_pin $gate Y $gated_hit
move_pin $detect A1 $gated_hit

set nets [write_metal_patch $folder]
set channel [open $folder/change.txt w]
puts $channel "spare [$gate getName] [[$gate getMaster] getName] [format %.1f $distance]"
puts $channel "point $branch_pin"
puts $channel [format "slack_before %.3f" $hit_slack]
puts $channel [format "popcount_slack %.3f" $popcount_slack]
puts $channel "nets [join $nets]"
close $channel
