# RELEASE 1.4
# The compact top starts from the low-power settings and replaces only what the new outline changes.
source [file join [file dirname [info script]] low_power.tcl]

# FLOORPLAN
# A spine of 350 um over the four compact partitions. Below the detector buffer's halo it leaves 112 um of the west
# edge for the 150 configuration and detector pins, which take about 126 um at their pitch. The pins reach 40 um
# above the halo, so the upper detector pins stand beside the buffer, which moves 60 um east of the west edge to
# let their wires run down beside it. Every configuration pin stays below the halo, because a pin beside the
# buffer whose cells sit east of it is wired over the buffer and breaks the antenna rule.
unset pin_def
set spine_height 350.28
set buffer_offset 60.0
set west_pins_above_buffer 40.0

# CLOCK OFFSETS
# Measured at the fast corner on the first compact tree of this floorplan. Placement estimates read the clk_core
# registers 0.386 ns later than extraction and the clk_cfg chain 0.189 ns later, so the chain aims 0.20 ns earlier.
# Extracted, the partitions' flops come 0.03 ns before the top's own, and the partition's tree reaches 1.675 ns at
# the slow corner.
set clock_balance_offset 0.20
set hold_clock_credit $clock_balance_offset
set flat_input_offset 0.05
set block_insertion 1.75
