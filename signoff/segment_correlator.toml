include = "signoff/segment_correlator.limits.toml"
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
