# RELEASE 1.4
# The compact partition starts from the low-power settings and replaces only what the new outline changes.
source [file join [file dirname [info script]] low_power.tcl]

# FLOORPLAN
# Cells and banks before scan fill 68% of the core, 1:1.5, with the bank stack centred across it. The outline is the
# one that 68% gave on the low-power netlist, fixed so that a change of the netlist does not move the chip's
# floorplan; the utilization check holds it within a point of 68%. The pins go back to the north edge in their
# released order, layer, pitch and clock spacing, at the positions of the new width.
unset pin_def
set die_size {915.84 1364.58}

# PLACEMENT
# With the strips beside banks 2 and 3 closed to logic, nearly every cell lies in the band north of the stack, which
# the cells after scan fill to 81%. At 0.75 the placer pushed the mapping logic into the upper pin channel.
set place_density 0.85

# REPEATER STRIPS
# Beside banks 2 and 3 the strips carry the read select's lanes and the write data north, so they hold repeaters
# only. The capture registers and each bank's lane select stay in the pin channels.
set repeater_strips {2 3}

# CLOCK TREE
# Leaves aim at 190 ps at the slow corner, not the low-power settings' 165 ps, which routes to about 112 ps at the
# typical corner. On the mended netlist the 165 ps tree drew 3.24 of the partition's 16.01 mW on the workload,
# against the goal of 16.0 mW, and this tree 3.11 of 15.87 mW.
set clock_max_slew 0.19
