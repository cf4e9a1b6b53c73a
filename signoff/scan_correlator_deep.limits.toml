# Polar scan correlator, top level, deep-window derivative: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 28000                      # twice the top's own estimate of 14,000
related_clocks = [["clk_core", "clk_cfg"]]   # clk_cfg is clk_core divided by two in the chip clock unit

[limits]
ir_drop_pct = 1.25                 # 15 mV of the 30 mV budget, the partitions take the other 15 mV

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.0                 # crossings between clk_det and clk_core or clk_cfg, and reset inputs

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 17.39
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk_det"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.26]

# CLOCKS, SCAN SHIFT
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# PORTS, FUNCTIONAL MODE
# memory controller, east edge
[[timing.port]]
name = ["fill_*", "wb_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# scan converter, north edge
[[timing.port]]
name = ["conv_*"]
modes = ["func"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]

# detector stream on clk_det, west edge
[[timing.port]]
name = ["det_*"]
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]

# AXI4-Lite on clk_cfg, west edge
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]

# scan ports while functional
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# PORTS, SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# DRIVERS AND LOADS, EVERY MODE
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_2"
load_ff = 20.0

# THROUGHPUT
# The workload run prints 'FIGURE throughput X': the lowest, over its rows, of 256 output beats divided by the
# clk_core cycles from the row's first output beat to its last.
[[goal]]
figure = "bench_throughput"
min = 0.8

# OUTLINE
# Release 1.5's arrangement with the derivative's partitions at 1:1.5, about 4,516 by 1,987 um: the top that the
# partition's outline goal gives.
[[goal]]
figure = "die_area_um2"
max = 9200000

# POWER
# The block on the workload run at the typical corner, the four partitions' own power included, with the initial fill at
# release 1.5's share of the run: release 1.5's 82.07 mW with the 1024x64 banks' read and write energy, about 86.5 mW,
# and 3% of room.
[[goal]]
figure = "power_mw"
max = 89.0
