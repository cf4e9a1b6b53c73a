include = ["signoff/segment_correlator.limits.toml", "signoff/segment_correlator_sources.toml"]
design = "designs/segment_correlator.json"

[files]
synth = "build/segment_correlator/synth/synth.v"
def = "build/segment_correlator/final/final.def"
gds = "build/segment_correlator/final/final.gds"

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
