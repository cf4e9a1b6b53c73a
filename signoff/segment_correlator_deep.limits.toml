# Range-segment partition, placed four times, deep-window derivative with four 1024x64 banks: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                      # twice the partition's own estimate of 16,000

[limits]
ir_drop_pct = 1.25                 # 15 mV of the 30 mV budget, the top takes the other 15 mV

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# THROUGHPUT AND LATENCY
# The partition's bench prints 'FIGURE throughput X' (the lowest, over the rows of its workload run, of 256 cells
# divided by the clk_core cycles from the row's first cell accepted to its last, fill included), 'FIGURE latency_cycles N'
# (the longest cell-in to state-out latency of any cell that met no stall) and 'FIGURE cordic_iterations N'.
[[goal]]
figure = "bench_throughput"
min = 0.8

# 23 cycles at 14 iterations, plus one for each iteration beyond 14
[[goal]]
figure = "latency_beyond_cordic_cycles"
value = "bench_max_latency_cycles - max(bench_cordic_iterations, 14)"
max = 9

# OUTLINE
# Four 1024x64 banks in one stack with the logic in the side strips, about 1,080 by 1,620 um at 1:1.5, with 3% of room.
[[goal]]
figure = "die_area_um2"
max = 1800000

# POWER
# On the workload run at the typical corner, with the initial fill at release 1.5's share of the run: release 1.5's
# 15.76 mW with the 1024x64 banks' read and write energy, about 16.8 mW, and 4% of room.
[[goal]]
figure = "power_mw"
max = 17.5
