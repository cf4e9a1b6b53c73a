source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib kit_update.tcl]
source [file join [file dirname [info script]] .. lib metal.tcl]

# START
# The spare base's routed database, timed on its own extraction with the partition change's views.
read_views_at [list $slow_corner $fast_corner]
read_db $::env(FLOW_START)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set folder $build_dir/metal
file mkdir $folder
extract_for_timing $folder/start.spef

# ID READ-BACK
# Bit 0 of the read data register takes an A21O whose B1 input holds every field but the blanking sector's. A
# NOR2B there clears that input while a read of address 0x00 is taken, which is how bit 0 of ID reads 0. That
# read's decode is the NOR2B's A input.
set read_data [find_cell {u_config_registers.cfg_rdata[0]$_DFFE_PP_}]
set merge [driver_cell [pin_net $read_data D]]
expect_master $merge sg13g2_a21o_*
set fields [pin_net $merge B1]
set clear [driver_cell $fields]
expect_master $clear sg13g2_nor2b_*
set id_read [pin_net $clear A]
set decode [driver_cell $id_read]
expect_master $decode sg13g2_and3_*

# SLACK ON THE SPARE BASE
# The new OR2 goes in series with the A21O's B1 input, on a clk_cfg path.
set merge_pin [$merge getName]/B1
set merge_slack [worst_slack_through $merge_pin max]
puts [format "METAL: slack through %s %.3f ns" $merge_pin $merge_slack]

# CHANGE
# B1 = fields | ID read, so that bit 0 reads 1 at address 0x00 and as before elsewhere.
lassign [inst_centre $merge] x y
lassign [nearest_spare or2 $x $y] gate distance
puts [format "METAL: spare %s, %.1f um from %s" [$gate getName] $distance [$merge getName]]
set id_bit [new_net min_range_detect_id_bit]
move_pin $gate A $fields
move_pin $gate B $id_read
move_pin $gate X $id_bit
move_pin $merge B1 $id_bit

set nets [write_metal_patch $folder]
set channel [open $folder/change.txt w]
puts $channel "spare [$gate getName] [[$gate getMaster] getName] [format %.1f $distance]"
puts $channel "point $merge_pin"
puts $channel [format "slack_before %.3f" $merge_slack]
puts $channel "nets [join $nets]"
close $channel
