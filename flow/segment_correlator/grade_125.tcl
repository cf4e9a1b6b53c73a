# UPDATED KIT
# The grade is built on the updated kit from the start. Its Liberty bars the banned cells, and its wire values and
# extraction rules carry the added capacitance.
source [file join [file dirname [info script]] .. lib kit_update.tcl]
set repair_dont_use $kit_banned_cells

# FLOORPLAN
# The released outline and pins, which the top's floorplan and wiring keep.
set die_size {1043.52 1557.36}
set pin_def $::env(FLOW_PIN_DEF)
