include = ["signoff/segment_correlator_compact.limits.toml", "signoff/segment_correlator_compact_sources.toml"]
name = "segment_correlator_compact"
design = "build/low_power/designs/segment_correlator.json"

[vars]
kit_update = "build/kit_update"

[files]
synth = "build/segment_correlator_lp/synth/synth.v"
def = "build/segment_correlator_compact/final/final.def"
gds = "build/segment_correlator_compact/final/final.gds"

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
# A derivative in a smaller outline: every pin keeps its edge and its order along it as in release 1.4, at new
# positions. The project's own check holds the pins' layer and pitch.
[frozen]
start = "build/segment_correlator_lp/final/final.def"
keep = ["pin_order"]
reason = "the compact partition keeps release 1.4's bus order on its north edge, so the top's spine meets every bus in the same order; the outline, pin positions, cells, wiring and the clock tree are new"
