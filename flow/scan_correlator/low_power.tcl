# UPDATED KIT
# The low-power implementation is built on the updated kit from the start, as the speed grade is.
source [file join [file dirname [info script]] .. lib kit_update.tcl]
set repair_dont_use $kit_banned_cells

# PINS
set pin_def $::env(FLOW_PIN_DEF)

# CLOCK TREE
# Leaves drive eight sinks at a slower edge, aimed at 165 ps at the slow corner that the tree is built at, which
# routes to about 100 ps at the typical corner. Each clock gate goes to the median of its own registers first.
set clock_max_slew 0.165
set clock_gates_at_sinks 1
source [file join [file dirname [info script]] .. lib clock_power.tcl]

# CLK_CFG BALANCE
# Placement estimates read this clk_core tree 0.49 ns later than extraction does at the fast corner, and the clk_cfg
# delay chain 0.25 ns later, so a chain balanced on estimates left clk_cfg 0.25 ns late at the fast corner and 0.8 ns
# late at the slow one, and hold from clk_core into clk_cfg failed by 0.5 ns. The chain aims 0.25 ns earlier.
set clock_balance_offset 0.25

# HOLD ECO
# Repair on the routed top's own extraction, with a little more margin than the kit-update ECO takes.
set eco_hold_margin 0.04

# SCAN INPUT BUFFERS
# Placement gave each scan input one buffer up to 1.7 mm inside the core, towards the partition that it feeds,
# and a port net of about 0.48 pF that the input slew limit held at 1.5 ns: flat timing in shift then missed by
# 0.151 ns from scan_in[14] into partition 3. Each scan input's buffer is drawn back to its port.
set port_buffers_at_ports {scan_in*}
