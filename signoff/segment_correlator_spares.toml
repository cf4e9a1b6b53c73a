include = ["signoff/segment_correlator.limits.toml", "signoff/segment_correlator_sources.toml"]
name = "segment_correlator_spares"
design = "designs/segment_correlator.json"

[vars]
kit_update = "build/kit_update"

[files]
synth = "build/segment_correlator/synth/synth.v"
def = "build/segment_correlator_spares/final/final.def"
gds = "build/segment_correlator_spares/final/final.gds"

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
# The spare cells go into free sites of release 1.1's routed partition. No signed-off cell may move or go, and the
# clock tree stays as it was. Each cluster's spare flip-flop has its clock pin tied, so the clock-tree comparison
# lists it as a new sink.
[frozen]
start = "build/segment_correlator_eco/final/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*"]
reason = "the spare cells are added to the signed-off layout, which keeps its pins, placement and clock tree for the top and for chip integration. The exception is the spare cells themselves: each cluster's scan flip-flop has its clock, reset and data pins tied and is listed as a new clock sink"

# SPARE-BASE TARGETS
[[goal]]
figure = "spare_cells_removed"
value = "cells_removed"
max = 0
