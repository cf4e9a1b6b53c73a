include = ["signoff/segment_correlator.limits.toml", "signoff/segment_correlator_sources.toml"]
name = "segment_correlator_metal"
design = "build/min_range_detect/designs/segment_correlator.json"

[vars]
kit_update = "build/kit_update"

[files]
synth = "build/segment_correlator_metal/synth/synth.v"
def = "build/segment_correlator_metal/final/final.def"
gds = "build/segment_correlator_metal/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/segment_correlator.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/segment_correlator.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# PORT BUDGETS
# The partition's own budgets: 60% of the period outside, 40% inside; flat timing checks the sum.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_2"
load_ff = 20.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after the first global placement, and the scan outputs are tied low in the RTL"

# UPDATED KIT
# The kit-update script writes the cells' Liberty with the banned cells marked dont_use, and extraction rules
# with 10% more wire and coupling capacitance for each corner. Rules given here are taken as given, so the
# maximum and minimum sets carry the spread that sign-off gives the kit's own rules (1.12 and 0.88).
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
lib = "$kit_update/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
rcx = "$kit_update/rcx_max.rules"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
lib = "$kit_update/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
rcx = "$kit_update/rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
lib = "$kit_update/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
rcx = "$kit_update/rcx_min.rules"

# FROZEN DESIGN
# The minimum-range detect rule is made in metal only, with spare cells of the base. Every cell stays where it was,
# fill included, and TopVia1 and TopMetal1 keep every shape. Metal1 is not held, because each used spare pin takes a
# new Via1 whose Metal1 enclosure is a new shape.
[frozen]
start = "build/segment_correlator_spares/final/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1"]
reason = "a metal-only change keeps the spare base's cells, pins and clock tree, and its masks from TopVia1 up, so that the base layers' masks are reused"

# CHANGE TARGETS
# No cell added or removed, and no net rerouted beyond the change's five: the hit, the window-miss flag, the spare
# NAND2's output, the inverted hit that the detect gate leaves and the tie net that the NAND2 leaves. The base's
# detect gate takes the inverted hit, so no single spare can sit in series with it on the nets it already has.
[[goal]]
figure = "metal_cells_added"
value = "cells_added"
max = 0

[[goal]]
figure = "metal_cells_removed"
value = "cells_removed"
max = 0

[[goal]]
figure = "metal_nets_rerouted"
value = "nets_rerouted"
max = 5
