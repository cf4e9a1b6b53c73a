# UPDATED KIT
# The grade is built on the updated kit from the start. Its Liberty bars the banned cells, and its wire values and
# extraction rules carry the added capacitance.
source [file join [file dirname [info script]] .. lib kit_update.tcl]
set repair_dont_use $kit_banned_cells

# PINS
set pin_def $::env(FLOW_PIN_DEF)

# SRAM READ REGISTERS
# The two-port SRAM's read leaves about 0.5 ns after its data pins at 8.0 ns, so its read registers stand at them.
set read_register_pattern {u_buffer_ram.read_data*}
