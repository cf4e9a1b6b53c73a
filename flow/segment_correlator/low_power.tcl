# UPDATED KIT
# The low-power implementation is built on the updated kit from the start, as the speed grade is.
source [file join [file dirname [info script]] .. lib kit_update.tcl]
set repair_dont_use $kit_banned_cells

# FLOORPLAN
# The released outline and pins, which the top's floorplan and wiring keep.
set die_size {1043.52 1557.36}
set pin_def $::env(FLOW_PIN_DEF)

# CLOCK TREE
# Leaves drive eight sinks at a slower edge, aimed at 165 ps at the slow corner that the tree is built at, which
# routes to about 100 ps at the typical corner. Each clock gate goes to the median of its own registers first.
set clock_max_slew 0.165
set clock_gates_at_sinks 1
source [file join [file dirname [info script]] .. lib clock_power.tcl]
