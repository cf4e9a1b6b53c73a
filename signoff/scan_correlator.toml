include = "signoff/scan_correlator.limits.toml"
design = "design.json"

[files]
synth = "build/scan_correlator/synth/synth.v"
def = "build/scan_correlator/final/final.def"
gds = "build/scan_correlator/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/scan_correlator.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/scan_correlator.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "segment_correlator"
lef = "build/segment_correlator/views/segment_correlator.lef"
gds = "build/segment_correlator/final/final.gds"
lib = { slow = "build/segment_correlator/views/segment_correlator_slow.lib", typical = "build/segment_correlator/views/segment_correlator_typ.lib", fast = "build/segment_correlator/views/segment_correlator_fast.lib" }
