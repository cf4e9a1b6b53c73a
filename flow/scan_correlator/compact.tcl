# RELEASE 1.4
# The compact top starts from the low-power settings and replaces only what the new outline changes.
source [file join [file dirname [info script]] low_power.tcl]

# FLOORPLAN
# A spine of 350 um over the four compact partitions. The detector buffer stands east of the west edge, so that
# the upper detector pins lead their wires down beside it, and the configuration and detector pins spread up to
# the north edge.
unset pin_def
set spine_height 350.28
set buffer_offset 60.0
set west_pins_above_buffer 1

# CLOCK OFFSETS
# Measured at the fast corner on the first compact tree, built with no offset. Placement estimates read the
# clk_core registers 0.294 ns later than extraction and the clk_cfg chain 0.169 ns later, so the chain aims
# 0.13 ns earlier. Extracted, the partitions' flops came 0.03 ns before the top's own, and the partition's tree
# reaches 1.675 ns at the slow corner.
set clock_balance_offset 0.13
set flat_input_offset 0.05
set block_insertion 1.75
