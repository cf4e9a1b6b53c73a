include = "signoff/scan_correlator_compact.limits.toml"
name = "scan_correlator_compact"
design = "build/low_power/design.json"

[vars]
kit_update = "build/kit_update"

# The low-power copy's netlist is the reference for equivalence.
[files]
synth = "build/scan_correlator_lp/synth/synth.v"
def = "build/scan_correlator_compact/final/final.def"
gds = "build/scan_correlator_compact/final/final.gds"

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
lef = "build/segment_correlator_compact/views/segment_correlator.lef"
gds = "build/segment_correlator_compact/final/final.gds"
lib = { slow = "build/segment_correlator_compact/views/segment_correlator_slow.lib", typical = "build/segment_correlator_compact/views/segment_correlator_typ.lib", fast = "build/segment_correlator_compact/views/segment_correlator_fast.lib" }
report = "build/signoff/segment_correlator_compact/report.json"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after the first global placement, and the scan outputs are tied low in the RTL"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["cfg_bresp", "cfg_rresp"]
reason = "every AXI4-Lite response is OKAY, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["cfg_awprot", "cfg_arprot", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]"]
reason = "the protection bits are ignored, as the interface specifies, and no writable register field reaches bits 30 to 27"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_detector_writer.write_pointer_gray", "u_detector_writer.request", "u_detector_writer.running", "u_detector_reader.read_pointer_gray", "u_detector_reader.acknowledge"]
reason = "the detector buffer's Gray pointers and its flush handshake cross between clk_det and clk_core through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_detector_writer.row_tags"]
to = ["u_detector_reader.azimuth"]
reason = "a row's tag is written with the row's first word and held until the reader has passed the row, and the reader takes it only when it admits the row, which follows from the synchronized write pointer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n", "rst_det_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through the two-flop synchronizer of its own domain, and the detector domain's synchronizer also takes rst_core_n"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_segment_*.scan_in"]
reason = "the partitions' chains capture scan_in only while scan_en is high in shift mode, and functional timing cuts it by a false path"

# DECKS
# The top holds over 10,000 cells, so its DRC runs the kit's main rules as a release does. The kit's full rule set,
# extra rules included, runs on the top's GDS by itself, outside this configuration, as the run record on the top's
# decks gives.
[decks]
extra_rules = false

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
# positions. The project's own check also holds the macro sites to the compact floorplan.
[frozen]
start = "build/scan_correlator_lp/final/final.def"
keep = ["pin_order"]
reason = "the compact block keeps release 1.4's bus order on every edge, so the chip's buses meet it in the same order; the outline, pin positions, cells, wiring and the clock tree are new"
