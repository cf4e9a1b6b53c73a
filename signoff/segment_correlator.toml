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

# SUPPLY FEED
# The top joins the TopMetal1 stripes to its TopMetal2 straps with vias alone, at a 60 um pitch from 20 um (VSS)
# and 50 um (VDD) above the partition's origin. The stripes are fed at those crossings only.
[power]
sources.VDD = [
  ["TopMetal1", 45.48, 50.0], ["TopMetal1", 45.48, 110.0], ["TopMetal1", 45.48, 170.0], ["TopMetal1", 45.48, 230.0], ["TopMetal1", 45.48, 290.0], ["TopMetal1", 45.48, 350.0], ["TopMetal1", 45.48, 410.0], ["TopMetal1", 45.48, 470.0], ["TopMetal1", 45.48, 530.0], ["TopMetal1", 45.48, 590.0], ["TopMetal1", 45.48, 650.0], ["TopMetal1", 45.48, 710.0], ["TopMetal1", 45.48, 770.0], ["TopMetal1", 45.48, 830.0], ["TopMetal1", 45.48, 890.0], ["TopMetal1", 45.48, 950.0], ["TopMetal1", 45.48, 1010.0], ["TopMetal1", 45.48, 1070.0], ["TopMetal1", 45.48, 1130.0], ["TopMetal1", 45.48, 1190.0], ["TopMetal1", 45.48, 1250.0], ["TopMetal1", 45.48, 1310.0], ["TopMetal1", 45.48, 1370.0], ["TopMetal1", 45.48, 1430.0], ["TopMetal1", 45.48, 1490.0], ["TopMetal1", 45.48, 1550.0],
  ["TopMetal1", 95.88, 50.0], ["TopMetal1", 95.88, 110.0], ["TopMetal1", 95.88, 170.0], ["TopMetal1", 95.88, 230.0], ["TopMetal1", 95.88, 290.0], ["TopMetal1", 95.88, 350.0], ["TopMetal1", 95.88, 410.0], ["TopMetal1", 95.88, 470.0], ["TopMetal1", 95.88, 530.0], ["TopMetal1", 95.88, 590.0], ["TopMetal1", 95.88, 650.0], ["TopMetal1", 95.88, 710.0], ["TopMetal1", 95.88, 770.0], ["TopMetal1", 95.88, 830.0], ["TopMetal1", 95.88, 890.0], ["TopMetal1", 95.88, 950.0], ["TopMetal1", 95.88, 1010.0], ["TopMetal1", 95.88, 1070.0], ["TopMetal1", 95.88, 1130.0], ["TopMetal1", 95.88, 1190.0], ["TopMetal1", 95.88, 1250.0], ["TopMetal1", 95.88, 1310.0], ["TopMetal1", 95.88, 1370.0], ["TopMetal1", 95.88, 1430.0], ["TopMetal1", 95.88, 1490.0], ["TopMetal1", 95.88, 1550.0],
  ["TopMetal1", 146.28, 50.0], ["TopMetal1", 146.28, 110.0], ["TopMetal1", 146.28, 170.0], ["TopMetal1", 146.28, 230.0], ["TopMetal1", 146.28, 290.0], ["TopMetal1", 146.28, 350.0], ["TopMetal1", 146.28, 410.0], ["TopMetal1", 146.28, 470.0], ["TopMetal1", 146.28, 530.0], ["TopMetal1", 146.28, 590.0], ["TopMetal1", 146.28, 650.0], ["TopMetal1", 146.28, 710.0], ["TopMetal1", 146.28, 770.0], ["TopMetal1", 146.28, 830.0], ["TopMetal1", 146.28, 890.0], ["TopMetal1", 146.28, 950.0], ["TopMetal1", 146.28, 1010.0], ["TopMetal1", 146.28, 1070.0], ["TopMetal1", 146.28, 1130.0], ["TopMetal1", 146.28, 1190.0], ["TopMetal1", 146.28, 1250.0], ["TopMetal1", 146.28, 1310.0], ["TopMetal1", 146.28, 1370.0], ["TopMetal1", 146.28, 1430.0], ["TopMetal1", 146.28, 1490.0], ["TopMetal1", 146.28, 1550.0],
  ["TopMetal1", 196.68, 50.0], ["TopMetal1", 196.68, 110.0], ["TopMetal1", 196.68, 170.0], ["TopMetal1", 196.68, 230.0], ["TopMetal1", 196.68, 290.0], ["TopMetal1", 196.68, 350.0], ["TopMetal1", 196.68, 410.0], ["TopMetal1", 196.68, 470.0], ["TopMetal1", 196.68, 530.0], ["TopMetal1", 196.68, 590.0], ["TopMetal1", 196.68, 650.0], ["TopMetal1", 196.68, 710.0], ["TopMetal1", 196.68, 770.0], ["TopMetal1", 196.68, 830.0], ["TopMetal1", 196.68, 890.0], ["TopMetal1", 196.68, 950.0], ["TopMetal1", 196.68, 1010.0], ["TopMetal1", 196.68, 1070.0], ["TopMetal1", 196.68, 1130.0], ["TopMetal1", 196.68, 1190.0], ["TopMetal1", 196.68, 1250.0], ["TopMetal1", 196.68, 1310.0], ["TopMetal1", 196.68, 1370.0], ["TopMetal1", 196.68, 1430.0], ["TopMetal1", 196.68, 1490.0], ["TopMetal1", 196.68, 1550.0],
  ["TopMetal1", 247.08, 50.0], ["TopMetal1", 247.08, 110.0], ["TopMetal1", 247.08, 170.0], ["TopMetal1", 247.08, 230.0], ["TopMetal1", 247.08, 290.0], ["TopMetal1", 247.08, 350.0], ["TopMetal1", 247.08, 410.0], ["TopMetal1", 247.08, 470.0], ["TopMetal1", 247.08, 530.0], ["TopMetal1", 247.08, 590.0], ["TopMetal1", 247.08, 650.0], ["TopMetal1", 247.08, 710.0], ["TopMetal1", 247.08, 770.0], ["TopMetal1", 247.08, 830.0], ["TopMetal1", 247.08, 890.0], ["TopMetal1", 247.08, 950.0], ["TopMetal1", 247.08, 1010.0], ["TopMetal1", 247.08, 1070.0], ["TopMetal1", 247.08, 1130.0], ["TopMetal1", 247.08, 1190.0], ["TopMetal1", 247.08, 1250.0], ["TopMetal1", 247.08, 1310.0], ["TopMetal1", 247.08, 1370.0], ["TopMetal1", 247.08, 1430.0], ["TopMetal1", 247.08, 1490.0], ["TopMetal1", 247.08, 1550.0],
  ["TopMetal1", 297.48, 50.0], ["TopMetal1", 297.48, 110.0], ["TopMetal1", 297.48, 170.0], ["TopMetal1", 297.48, 230.0], ["TopMetal1", 297.48, 290.0], ["TopMetal1", 297.48, 350.0], ["TopMetal1", 297.48, 410.0], ["TopMetal1", 297.48, 470.0], ["TopMetal1", 297.48, 530.0], ["TopMetal1", 297.48, 590.0], ["TopMetal1", 297.48, 650.0], ["TopMetal1", 297.48, 710.0], ["TopMetal1", 297.48, 770.0], ["TopMetal1", 297.48, 830.0], ["TopMetal1", 297.48, 890.0], ["TopMetal1", 297.48, 950.0], ["TopMetal1", 297.48, 1010.0], ["TopMetal1", 297.48, 1070.0], ["TopMetal1", 297.48, 1130.0], ["TopMetal1", 297.48, 1190.0], ["TopMetal1", 297.48, 1250.0], ["TopMetal1", 297.48, 1310.0], ["TopMetal1", 297.48, 1370.0], ["TopMetal1", 297.48, 1430.0], ["TopMetal1", 297.48, 1490.0], ["TopMetal1", 297.48, 1550.0],
  ["TopMetal1", 347.88, 50.0], ["TopMetal1", 347.88, 110.0], ["TopMetal1", 347.88, 170.0], ["TopMetal1", 347.88, 230.0], ["TopMetal1", 347.88, 290.0], ["TopMetal1", 347.88, 350.0], ["TopMetal1", 347.88, 410.0], ["TopMetal1", 347.88, 470.0], ["TopMetal1", 347.88, 530.0], ["TopMetal1", 347.88, 590.0], ["TopMetal1", 347.88, 650.0], ["TopMetal1", 347.88, 710.0], ["TopMetal1", 347.88, 770.0], ["TopMetal1", 347.88, 830.0], ["TopMetal1", 347.88, 890.0], ["TopMetal1", 347.88, 950.0], ["TopMetal1", 347.88, 1010.0], ["TopMetal1", 347.88, 1070.0], ["TopMetal1", 347.88, 1130.0], ["TopMetal1", 347.88, 1190.0], ["TopMetal1", 347.88, 1250.0], ["TopMetal1", 347.88, 1310.0], ["TopMetal1", 347.88, 1370.0], ["TopMetal1", 347.88, 1430.0], ["TopMetal1", 347.88, 1490.0], ["TopMetal1", 347.88, 1550.0],
  ["TopMetal1", 398.28, 50.0], ["TopMetal1", 398.28, 110.0], ["TopMetal1", 398.28, 170.0], ["TopMetal1", 398.28, 230.0], ["TopMetal1", 398.28, 290.0], ["TopMetal1", 398.28, 350.0], ["TopMetal1", 398.28, 410.0], ["TopMetal1", 398.28, 470.0], ["TopMetal1", 398.28, 530.0], ["TopMetal1", 398.28, 590.0], ["TopMetal1", 398.28, 650.0], ["TopMetal1", 398.28, 710.0], ["TopMetal1", 398.28, 770.0], ["TopMetal1", 398.28, 830.0], ["TopMetal1", 398.28, 890.0], ["TopMetal1", 398.28, 950.0], ["TopMetal1", 398.28, 1010.0], ["TopMetal1", 398.28, 1070.0], ["TopMetal1", 398.28, 1130.0], ["TopMetal1", 398.28, 1190.0], ["TopMetal1", 398.28, 1250.0], ["TopMetal1", 398.28, 1310.0], ["TopMetal1", 398.28, 1370.0], ["TopMetal1", 398.28, 1430.0], ["TopMetal1", 398.28, 1490.0], ["TopMetal1", 398.28, 1550.0],
  ["TopMetal1", 448.68, 50.0], ["TopMetal1", 448.68, 110.0], ["TopMetal1", 448.68, 170.0], ["TopMetal1", 448.68, 230.0], ["TopMetal1", 448.68, 290.0], ["TopMetal1", 448.68, 350.0], ["TopMetal1", 448.68, 410.0], ["TopMetal1", 448.68, 470.0], ["TopMetal1", 448.68, 530.0], ["TopMetal1", 448.68, 590.0], ["TopMetal1", 448.68, 650.0], ["TopMetal1", 448.68, 710.0], ["TopMetal1", 448.68, 770.0], ["TopMetal1", 448.68, 830.0], ["TopMetal1", 448.68, 890.0], ["TopMetal1", 448.68, 950.0], ["TopMetal1", 448.68, 1010.0], ["TopMetal1", 448.68, 1070.0], ["TopMetal1", 448.68, 1130.0], ["TopMetal1", 448.68, 1190.0], ["TopMetal1", 448.68, 1250.0], ["TopMetal1", 448.68, 1310.0], ["TopMetal1", 448.68, 1370.0], ["TopMetal1", 448.68, 1430.0], ["TopMetal1", 448.68, 1490.0], ["TopMetal1", 448.68, 1550.0],
  ["TopMetal1", 499.08, 50.0], ["TopMetal1", 499.08, 110.0], ["TopMetal1", 499.08, 170.0], ["TopMetal1", 499.08, 230.0], ["TopMetal1", 499.08, 290.0], ["TopMetal1", 499.08, 350.0], ["TopMetal1", 499.08, 410.0], ["TopMetal1", 499.08, 470.0], ["TopMetal1", 499.08, 530.0], ["TopMetal1", 499.08, 590.0], ["TopMetal1", 499.08, 650.0], ["TopMetal1", 499.08, 710.0], ["TopMetal1", 499.08, 770.0], ["TopMetal1", 499.08, 830.0], ["TopMetal1", 499.08, 890.0], ["TopMetal1", 499.08, 950.0], ["TopMetal1", 499.08, 1010.0], ["TopMetal1", 499.08, 1070.0], ["TopMetal1", 499.08, 1130.0], ["TopMetal1", 499.08, 1190.0], ["TopMetal1", 499.08, 1250.0], ["TopMetal1", 499.08, 1310.0], ["TopMetal1", 499.08, 1370.0], ["TopMetal1", 499.08, 1430.0], ["TopMetal1", 499.08, 1490.0], ["TopMetal1", 499.08, 1550.0],
  ["TopMetal1", 549.48, 50.0], ["TopMetal1", 549.48, 110.0], ["TopMetal1", 549.48, 170.0], ["TopMetal1", 549.48, 230.0], ["TopMetal1", 549.48, 290.0], ["TopMetal1", 549.48, 350.0], ["TopMetal1", 549.48, 410.0], ["TopMetal1", 549.48, 470.0], ["TopMetal1", 549.48, 530.0], ["TopMetal1", 549.48, 590.0], ["TopMetal1", 549.48, 650.0], ["TopMetal1", 549.48, 710.0], ["TopMetal1", 549.48, 770.0], ["TopMetal1", 549.48, 830.0], ["TopMetal1", 549.48, 890.0], ["TopMetal1", 549.48, 950.0], ["TopMetal1", 549.48, 1010.0], ["TopMetal1", 549.48, 1070.0], ["TopMetal1", 549.48, 1130.0], ["TopMetal1", 549.48, 1190.0], ["TopMetal1", 549.48, 1250.0], ["TopMetal1", 549.48, 1310.0], ["TopMetal1", 549.48, 1370.0], ["TopMetal1", 549.48, 1430.0], ["TopMetal1", 549.48, 1490.0], ["TopMetal1", 549.48, 1550.0],
  ["TopMetal1", 599.88, 50.0], ["TopMetal1", 599.88, 110.0], ["TopMetal1", 599.88, 170.0], ["TopMetal1", 599.88, 230.0], ["TopMetal1", 599.88, 290.0], ["TopMetal1", 599.88, 350.0], ["TopMetal1", 599.88, 410.0], ["TopMetal1", 599.88, 470.0], ["TopMetal1", 599.88, 530.0], ["TopMetal1", 599.88, 590.0], ["TopMetal1", 599.88, 650.0], ["TopMetal1", 599.88, 710.0], ["TopMetal1", 599.88, 770.0], ["TopMetal1", 599.88, 830.0], ["TopMetal1", 599.88, 890.0], ["TopMetal1", 599.88, 950.0], ["TopMetal1", 599.88, 1010.0], ["TopMetal1", 599.88, 1070.0], ["TopMetal1", 599.88, 1130.0], ["TopMetal1", 599.88, 1190.0], ["TopMetal1", 599.88, 1250.0], ["TopMetal1", 599.88, 1310.0], ["TopMetal1", 599.88, 1370.0], ["TopMetal1", 599.88, 1430.0], ["TopMetal1", 599.88, 1490.0], ["TopMetal1", 599.88, 1550.0],
  ["TopMetal1", 650.28, 50.0], ["TopMetal1", 650.28, 110.0], ["TopMetal1", 650.28, 170.0], ["TopMetal1", 650.28, 230.0], ["TopMetal1", 650.28, 290.0], ["TopMetal1", 650.28, 350.0], ["TopMetal1", 650.28, 410.0], ["TopMetal1", 650.28, 470.0], ["TopMetal1", 650.28, 530.0], ["TopMetal1", 650.28, 590.0], ["TopMetal1", 650.28, 650.0], ["TopMetal1", 650.28, 710.0], ["TopMetal1", 650.28, 770.0], ["TopMetal1", 650.28, 830.0], ["TopMetal1", 650.28, 890.0], ["TopMetal1", 650.28, 950.0], ["TopMetal1", 650.28, 1010.0], ["TopMetal1", 650.28, 1070.0], ["TopMetal1", 650.28, 1130.0], ["TopMetal1", 650.28, 1190.0], ["TopMetal1", 650.28, 1250.0], ["TopMetal1", 650.28, 1310.0], ["TopMetal1", 650.28, 1370.0], ["TopMetal1", 650.28, 1430.0], ["TopMetal1", 650.28, 1490.0], ["TopMetal1", 650.28, 1550.0],
  ["TopMetal1", 700.68, 50.0], ["TopMetal1", 700.68, 110.0], ["TopMetal1", 700.68, 170.0], ["TopMetal1", 700.68, 230.0], ["TopMetal1", 700.68, 290.0], ["TopMetal1", 700.68, 350.0], ["TopMetal1", 700.68, 410.0], ["TopMetal1", 700.68, 470.0], ["TopMetal1", 700.68, 530.0], ["TopMetal1", 700.68, 590.0], ["TopMetal1", 700.68, 650.0], ["TopMetal1", 700.68, 710.0], ["TopMetal1", 700.68, 770.0], ["TopMetal1", 700.68, 830.0], ["TopMetal1", 700.68, 890.0], ["TopMetal1", 700.68, 950.0], ["TopMetal1", 700.68, 1010.0], ["TopMetal1", 700.68, 1070.0], ["TopMetal1", 700.68, 1130.0], ["TopMetal1", 700.68, 1190.0], ["TopMetal1", 700.68, 1250.0], ["TopMetal1", 700.68, 1310.0], ["TopMetal1", 700.68, 1370.0], ["TopMetal1", 700.68, 1430.0], ["TopMetal1", 700.68, 1490.0], ["TopMetal1", 700.68, 1550.0],
  ["TopMetal1", 751.08, 50.0], ["TopMetal1", 751.08, 110.0], ["TopMetal1", 751.08, 170.0], ["TopMetal1", 751.08, 230.0], ["TopMetal1", 751.08, 290.0], ["TopMetal1", 751.08, 350.0], ["TopMetal1", 751.08, 410.0], ["TopMetal1", 751.08, 470.0], ["TopMetal1", 751.08, 530.0], ["TopMetal1", 751.08, 590.0], ["TopMetal1", 751.08, 650.0], ["TopMetal1", 751.08, 710.0], ["TopMetal1", 751.08, 770.0], ["TopMetal1", 751.08, 830.0], ["TopMetal1", 751.08, 890.0], ["TopMetal1", 751.08, 950.0], ["TopMetal1", 751.08, 1010.0], ["TopMetal1", 751.08, 1070.0], ["TopMetal1", 751.08, 1130.0], ["TopMetal1", 751.08, 1190.0], ["TopMetal1", 751.08, 1250.0], ["TopMetal1", 751.08, 1310.0], ["TopMetal1", 751.08, 1370.0], ["TopMetal1", 751.08, 1430.0], ["TopMetal1", 751.08, 1490.0], ["TopMetal1", 751.08, 1550.0],
  ["TopMetal1", 801.48, 50.0], ["TopMetal1", 801.48, 110.0], ["TopMetal1", 801.48, 170.0], ["TopMetal1", 801.48, 230.0], ["TopMetal1", 801.48, 290.0], ["TopMetal1", 801.48, 350.0], ["TopMetal1", 801.48, 410.0], ["TopMetal1", 801.48, 470.0], ["TopMetal1", 801.48, 530.0], ["TopMetal1", 801.48, 590.0], ["TopMetal1", 801.48, 650.0], ["TopMetal1", 801.48, 710.0], ["TopMetal1", 801.48, 770.0], ["TopMetal1", 801.48, 830.0], ["TopMetal1", 801.48, 890.0], ["TopMetal1", 801.48, 950.0], ["TopMetal1", 801.48, 1010.0], ["TopMetal1", 801.48, 1070.0], ["TopMetal1", 801.48, 1130.0], ["TopMetal1", 801.48, 1190.0], ["TopMetal1", 801.48, 1250.0], ["TopMetal1", 801.48, 1310.0], ["TopMetal1", 801.48, 1370.0], ["TopMetal1", 801.48, 1430.0], ["TopMetal1", 801.48, 1490.0], ["TopMetal1", 801.48, 1550.0],
  ["TopMetal1", 851.88, 50.0], ["TopMetal1", 851.88, 110.0], ["TopMetal1", 851.88, 170.0], ["TopMetal1", 851.88, 230.0], ["TopMetal1", 851.88, 290.0], ["TopMetal1", 851.88, 350.0], ["TopMetal1", 851.88, 410.0], ["TopMetal1", 851.88, 470.0], ["TopMetal1", 851.88, 530.0], ["TopMetal1", 851.88, 590.0], ["TopMetal1", 851.88, 650.0], ["TopMetal1", 851.88, 710.0], ["TopMetal1", 851.88, 770.0], ["TopMetal1", 851.88, 830.0], ["TopMetal1", 851.88, 890.0], ["TopMetal1", 851.88, 950.0], ["TopMetal1", 851.88, 1010.0], ["TopMetal1", 851.88, 1070.0], ["TopMetal1", 851.88, 1130.0], ["TopMetal1", 851.88, 1190.0], ["TopMetal1", 851.88, 1250.0], ["TopMetal1", 851.88, 1310.0], ["TopMetal1", 851.88, 1370.0], ["TopMetal1", 851.88, 1430.0], ["TopMetal1", 851.88, 1490.0], ["TopMetal1", 851.88, 1550.0],
  ["TopMetal1", 902.28, 50.0], ["TopMetal1", 902.28, 110.0], ["TopMetal1", 902.28, 170.0], ["TopMetal1", 902.28, 230.0], ["TopMetal1", 902.28, 290.0], ["TopMetal1", 902.28, 350.0], ["TopMetal1", 902.28, 410.0], ["TopMetal1", 902.28, 470.0], ["TopMetal1", 902.28, 530.0], ["TopMetal1", 902.28, 590.0], ["TopMetal1", 902.28, 650.0], ["TopMetal1", 902.28, 710.0], ["TopMetal1", 902.28, 770.0], ["TopMetal1", 902.28, 830.0], ["TopMetal1", 902.28, 890.0], ["TopMetal1", 902.28, 950.0], ["TopMetal1", 902.28, 1010.0], ["TopMetal1", 902.28, 1070.0], ["TopMetal1", 902.28, 1130.0], ["TopMetal1", 902.28, 1190.0], ["TopMetal1", 902.28, 1250.0], ["TopMetal1", 902.28, 1310.0], ["TopMetal1", 902.28, 1370.0], ["TopMetal1", 902.28, 1430.0], ["TopMetal1", 902.28, 1490.0], ["TopMetal1", 902.28, 1550.0],
  ["TopMetal1", 952.68, 50.0], ["TopMetal1", 952.68, 110.0], ["TopMetal1", 952.68, 170.0], ["TopMetal1", 952.68, 230.0], ["TopMetal1", 952.68, 290.0], ["TopMetal1", 952.68, 350.0], ["TopMetal1", 952.68, 410.0], ["TopMetal1", 952.68, 470.0], ["TopMetal1", 952.68, 530.0], ["TopMetal1", 952.68, 590.0], ["TopMetal1", 952.68, 650.0], ["TopMetal1", 952.68, 710.0], ["TopMetal1", 952.68, 770.0], ["TopMetal1", 952.68, 830.0], ["TopMetal1", 952.68, 890.0], ["TopMetal1", 952.68, 950.0], ["TopMetal1", 952.68, 1010.0], ["TopMetal1", 952.68, 1070.0], ["TopMetal1", 952.68, 1130.0], ["TopMetal1", 952.68, 1190.0], ["TopMetal1", 952.68, 1250.0], ["TopMetal1", 952.68, 1310.0], ["TopMetal1", 952.68, 1370.0], ["TopMetal1", 952.68, 1430.0], ["TopMetal1", 952.68, 1490.0], ["TopMetal1", 952.68, 1550.0],
  ["TopMetal1", 1003.08, 50.0], ["TopMetal1", 1003.08, 110.0], ["TopMetal1", 1003.08, 170.0], ["TopMetal1", 1003.08, 230.0], ["TopMetal1", 1003.08, 290.0], ["TopMetal1", 1003.08, 350.0], ["TopMetal1", 1003.08, 410.0], ["TopMetal1", 1003.08, 470.0], ["TopMetal1", 1003.08, 530.0], ["TopMetal1", 1003.08, 590.0], ["TopMetal1", 1003.08, 650.0], ["TopMetal1", 1003.08, 710.0], ["TopMetal1", 1003.08, 770.0], ["TopMetal1", 1003.08, 830.0], ["TopMetal1", 1003.08, 890.0], ["TopMetal1", 1003.08, 950.0], ["TopMetal1", 1003.08, 1010.0], ["TopMetal1", 1003.08, 1070.0], ["TopMetal1", 1003.08, 1130.0], ["TopMetal1", 1003.08, 1190.0], ["TopMetal1", 1003.08, 1250.0], ["TopMetal1", 1003.08, 1310.0], ["TopMetal1", 1003.08, 1370.0], ["TopMetal1", 1003.08, 1430.0], ["TopMetal1", 1003.08, 1490.0], ["TopMetal1", 1003.08, 1550.0],
]
sources.VSS = [
  ["TopMetal1", 20.28, 20.0], ["TopMetal1", 20.28, 80.0], ["TopMetal1", 20.28, 140.0], ["TopMetal1", 20.28, 200.0], ["TopMetal1", 20.28, 260.0], ["TopMetal1", 20.28, 320.0], ["TopMetal1", 20.28, 380.0], ["TopMetal1", 20.28, 440.0], ["TopMetal1", 20.28, 500.0], ["TopMetal1", 20.28, 560.0], ["TopMetal1", 20.28, 620.0], ["TopMetal1", 20.28, 680.0], ["TopMetal1", 20.28, 740.0], ["TopMetal1", 20.28, 800.0], ["TopMetal1", 20.28, 860.0], ["TopMetal1", 20.28, 920.0], ["TopMetal1", 20.28, 980.0], ["TopMetal1", 20.28, 1040.0], ["TopMetal1", 20.28, 1100.0], ["TopMetal1", 20.28, 1160.0], ["TopMetal1", 20.28, 1220.0], ["TopMetal1", 20.28, 1280.0], ["TopMetal1", 20.28, 1340.0], ["TopMetal1", 20.28, 1400.0], ["TopMetal1", 20.28, 1460.0], ["TopMetal1", 20.28, 1520.0],
  ["TopMetal1", 70.68, 20.0], ["TopMetal1", 70.68, 80.0], ["TopMetal1", 70.68, 140.0], ["TopMetal1", 70.68, 200.0], ["TopMetal1", 70.68, 260.0], ["TopMetal1", 70.68, 320.0], ["TopMetal1", 70.68, 380.0], ["TopMetal1", 70.68, 440.0], ["TopMetal1", 70.68, 500.0], ["TopMetal1", 70.68, 560.0], ["TopMetal1", 70.68, 620.0], ["TopMetal1", 70.68, 680.0], ["TopMetal1", 70.68, 740.0], ["TopMetal1", 70.68, 800.0], ["TopMetal1", 70.68, 860.0], ["TopMetal1", 70.68, 920.0], ["TopMetal1", 70.68, 980.0], ["TopMetal1", 70.68, 1040.0], ["TopMetal1", 70.68, 1100.0], ["TopMetal1", 70.68, 1160.0], ["TopMetal1", 70.68, 1220.0], ["TopMetal1", 70.68, 1280.0], ["TopMetal1", 70.68, 1340.0], ["TopMetal1", 70.68, 1400.0], ["TopMetal1", 70.68, 1460.0], ["TopMetal1", 70.68, 1520.0],
  ["TopMetal1", 121.08, 20.0], ["TopMetal1", 121.08, 80.0], ["TopMetal1", 121.08, 140.0], ["TopMetal1", 121.08, 200.0], ["TopMetal1", 121.08, 260.0], ["TopMetal1", 121.08, 320.0], ["TopMetal1", 121.08, 380.0], ["TopMetal1", 121.08, 440.0], ["TopMetal1", 121.08, 500.0], ["TopMetal1", 121.08, 560.0], ["TopMetal1", 121.08, 620.0], ["TopMetal1", 121.08, 680.0], ["TopMetal1", 121.08, 740.0], ["TopMetal1", 121.08, 800.0], ["TopMetal1", 121.08, 860.0], ["TopMetal1", 121.08, 920.0], ["TopMetal1", 121.08, 980.0], ["TopMetal1", 121.08, 1040.0], ["TopMetal1", 121.08, 1100.0], ["TopMetal1", 121.08, 1160.0], ["TopMetal1", 121.08, 1220.0], ["TopMetal1", 121.08, 1280.0], ["TopMetal1", 121.08, 1340.0], ["TopMetal1", 121.08, 1400.0], ["TopMetal1", 121.08, 1460.0], ["TopMetal1", 121.08, 1520.0],
  ["TopMetal1", 171.48, 20.0], ["TopMetal1", 171.48, 80.0], ["TopMetal1", 171.48, 140.0], ["TopMetal1", 171.48, 200.0], ["TopMetal1", 171.48, 260.0], ["TopMetal1", 171.48, 320.0], ["TopMetal1", 171.48, 380.0], ["TopMetal1", 171.48, 440.0], ["TopMetal1", 171.48, 500.0], ["TopMetal1", 171.48, 560.0], ["TopMetal1", 171.48, 620.0], ["TopMetal1", 171.48, 680.0], ["TopMetal1", 171.48, 740.0], ["TopMetal1", 171.48, 800.0], ["TopMetal1", 171.48, 860.0], ["TopMetal1", 171.48, 920.0], ["TopMetal1", 171.48, 980.0], ["TopMetal1", 171.48, 1040.0], ["TopMetal1", 171.48, 1100.0], ["TopMetal1", 171.48, 1160.0], ["TopMetal1", 171.48, 1220.0], ["TopMetal1", 171.48, 1280.0], ["TopMetal1", 171.48, 1340.0], ["TopMetal1", 171.48, 1400.0], ["TopMetal1", 171.48, 1460.0], ["TopMetal1", 171.48, 1520.0],
  ["TopMetal1", 221.88, 20.0], ["TopMetal1", 221.88, 80.0], ["TopMetal1", 221.88, 140.0], ["TopMetal1", 221.88, 200.0], ["TopMetal1", 221.88, 260.0], ["TopMetal1", 221.88, 320.0], ["TopMetal1", 221.88, 380.0], ["TopMetal1", 221.88, 440.0], ["TopMetal1", 221.88, 500.0], ["TopMetal1", 221.88, 560.0], ["TopMetal1", 221.88, 620.0], ["TopMetal1", 221.88, 680.0], ["TopMetal1", 221.88, 740.0], ["TopMetal1", 221.88, 800.0], ["TopMetal1", 221.88, 860.0], ["TopMetal1", 221.88, 920.0], ["TopMetal1", 221.88, 980.0], ["TopMetal1", 221.88, 1040.0], ["TopMetal1", 221.88, 1100.0], ["TopMetal1", 221.88, 1160.0], ["TopMetal1", 221.88, 1220.0], ["TopMetal1", 221.88, 1280.0], ["TopMetal1", 221.88, 1340.0], ["TopMetal1", 221.88, 1400.0], ["TopMetal1", 221.88, 1460.0], ["TopMetal1", 221.88, 1520.0],
  ["TopMetal1", 272.28, 20.0], ["TopMetal1", 272.28, 80.0], ["TopMetal1", 272.28, 140.0], ["TopMetal1", 272.28, 200.0], ["TopMetal1", 272.28, 260.0], ["TopMetal1", 272.28, 320.0], ["TopMetal1", 272.28, 380.0], ["TopMetal1", 272.28, 440.0], ["TopMetal1", 272.28, 500.0], ["TopMetal1", 272.28, 560.0], ["TopMetal1", 272.28, 620.0], ["TopMetal1", 272.28, 680.0], ["TopMetal1", 272.28, 740.0], ["TopMetal1", 272.28, 800.0], ["TopMetal1", 272.28, 860.0], ["TopMetal1", 272.28, 920.0], ["TopMetal1", 272.28, 980.0], ["TopMetal1", 272.28, 1040.0], ["TopMetal1", 272.28, 1100.0], ["TopMetal1", 272.28, 1160.0], ["TopMetal1", 272.28, 1220.0], ["TopMetal1", 272.28, 1280.0], ["TopMetal1", 272.28, 1340.0], ["TopMetal1", 272.28, 1400.0], ["TopMetal1", 272.28, 1460.0], ["TopMetal1", 272.28, 1520.0],
  ["TopMetal1", 322.68, 20.0], ["TopMetal1", 322.68, 80.0], ["TopMetal1", 322.68, 140.0], ["TopMetal1", 322.68, 200.0], ["TopMetal1", 322.68, 260.0], ["TopMetal1", 322.68, 320.0], ["TopMetal1", 322.68, 380.0], ["TopMetal1", 322.68, 440.0], ["TopMetal1", 322.68, 500.0], ["TopMetal1", 322.68, 560.0], ["TopMetal1", 322.68, 620.0], ["TopMetal1", 322.68, 680.0], ["TopMetal1", 322.68, 740.0], ["TopMetal1", 322.68, 800.0], ["TopMetal1", 322.68, 860.0], ["TopMetal1", 322.68, 920.0], ["TopMetal1", 322.68, 980.0], ["TopMetal1", 322.68, 1040.0], ["TopMetal1", 322.68, 1100.0], ["TopMetal1", 322.68, 1160.0], ["TopMetal1", 322.68, 1220.0], ["TopMetal1", 322.68, 1280.0], ["TopMetal1", 322.68, 1340.0], ["TopMetal1", 322.68, 1400.0], ["TopMetal1", 322.68, 1460.0], ["TopMetal1", 322.68, 1520.0],
  ["TopMetal1", 373.08, 20.0], ["TopMetal1", 373.08, 80.0], ["TopMetal1", 373.08, 140.0], ["TopMetal1", 373.08, 200.0], ["TopMetal1", 373.08, 260.0], ["TopMetal1", 373.08, 320.0], ["TopMetal1", 373.08, 380.0], ["TopMetal1", 373.08, 440.0], ["TopMetal1", 373.08, 500.0], ["TopMetal1", 373.08, 560.0], ["TopMetal1", 373.08, 620.0], ["TopMetal1", 373.08, 680.0], ["TopMetal1", 373.08, 740.0], ["TopMetal1", 373.08, 800.0], ["TopMetal1", 373.08, 860.0], ["TopMetal1", 373.08, 920.0], ["TopMetal1", 373.08, 980.0], ["TopMetal1", 373.08, 1040.0], ["TopMetal1", 373.08, 1100.0], ["TopMetal1", 373.08, 1160.0], ["TopMetal1", 373.08, 1220.0], ["TopMetal1", 373.08, 1280.0], ["TopMetal1", 373.08, 1340.0], ["TopMetal1", 373.08, 1400.0], ["TopMetal1", 373.08, 1460.0], ["TopMetal1", 373.08, 1520.0],
  ["TopMetal1", 423.48, 20.0], ["TopMetal1", 423.48, 80.0], ["TopMetal1", 423.48, 140.0], ["TopMetal1", 423.48, 200.0], ["TopMetal1", 423.48, 260.0], ["TopMetal1", 423.48, 320.0], ["TopMetal1", 423.48, 380.0], ["TopMetal1", 423.48, 440.0], ["TopMetal1", 423.48, 500.0], ["TopMetal1", 423.48, 560.0], ["TopMetal1", 423.48, 620.0], ["TopMetal1", 423.48, 680.0], ["TopMetal1", 423.48, 740.0], ["TopMetal1", 423.48, 800.0], ["TopMetal1", 423.48, 860.0], ["TopMetal1", 423.48, 920.0], ["TopMetal1", 423.48, 980.0], ["TopMetal1", 423.48, 1040.0], ["TopMetal1", 423.48, 1100.0], ["TopMetal1", 423.48, 1160.0], ["TopMetal1", 423.48, 1220.0], ["TopMetal1", 423.48, 1280.0], ["TopMetal1", 423.48, 1340.0], ["TopMetal1", 423.48, 1400.0], ["TopMetal1", 423.48, 1460.0], ["TopMetal1", 423.48, 1520.0],
  ["TopMetal1", 473.88, 20.0], ["TopMetal1", 473.88, 80.0], ["TopMetal1", 473.88, 140.0], ["TopMetal1", 473.88, 200.0], ["TopMetal1", 473.88, 260.0], ["TopMetal1", 473.88, 320.0], ["TopMetal1", 473.88, 380.0], ["TopMetal1", 473.88, 440.0], ["TopMetal1", 473.88, 500.0], ["TopMetal1", 473.88, 560.0], ["TopMetal1", 473.88, 620.0], ["TopMetal1", 473.88, 680.0], ["TopMetal1", 473.88, 740.0], ["TopMetal1", 473.88, 800.0], ["TopMetal1", 473.88, 860.0], ["TopMetal1", 473.88, 920.0], ["TopMetal1", 473.88, 980.0], ["TopMetal1", 473.88, 1040.0], ["TopMetal1", 473.88, 1100.0], ["TopMetal1", 473.88, 1160.0], ["TopMetal1", 473.88, 1220.0], ["TopMetal1", 473.88, 1280.0], ["TopMetal1", 473.88, 1340.0], ["TopMetal1", 473.88, 1400.0], ["TopMetal1", 473.88, 1460.0], ["TopMetal1", 473.88, 1520.0],
  ["TopMetal1", 524.28, 20.0], ["TopMetal1", 524.28, 80.0], ["TopMetal1", 524.28, 140.0], ["TopMetal1", 524.28, 200.0], ["TopMetal1", 524.28, 260.0], ["TopMetal1", 524.28, 320.0], ["TopMetal1", 524.28, 380.0], ["TopMetal1", 524.28, 440.0], ["TopMetal1", 524.28, 500.0], ["TopMetal1", 524.28, 560.0], ["TopMetal1", 524.28, 620.0], ["TopMetal1", 524.28, 680.0], ["TopMetal1", 524.28, 740.0], ["TopMetal1", 524.28, 800.0], ["TopMetal1", 524.28, 860.0], ["TopMetal1", 524.28, 920.0], ["TopMetal1", 524.28, 980.0], ["TopMetal1", 524.28, 1040.0], ["TopMetal1", 524.28, 1100.0], ["TopMetal1", 524.28, 1160.0], ["TopMetal1", 524.28, 1220.0], ["TopMetal1", 524.28, 1280.0], ["TopMetal1", 524.28, 1340.0], ["TopMetal1", 524.28, 1400.0], ["TopMetal1", 524.28, 1460.0], ["TopMetal1", 524.28, 1520.0],
  ["TopMetal1", 574.68, 20.0], ["TopMetal1", 574.68, 80.0], ["TopMetal1", 574.68, 140.0], ["TopMetal1", 574.68, 200.0], ["TopMetal1", 574.68, 260.0], ["TopMetal1", 574.68, 320.0], ["TopMetal1", 574.68, 380.0], ["TopMetal1", 574.68, 440.0], ["TopMetal1", 574.68, 500.0], ["TopMetal1", 574.68, 560.0], ["TopMetal1", 574.68, 620.0], ["TopMetal1", 574.68, 680.0], ["TopMetal1", 574.68, 740.0], ["TopMetal1", 574.68, 800.0], ["TopMetal1", 574.68, 860.0], ["TopMetal1", 574.68, 920.0], ["TopMetal1", 574.68, 980.0], ["TopMetal1", 574.68, 1040.0], ["TopMetal1", 574.68, 1100.0], ["TopMetal1", 574.68, 1160.0], ["TopMetal1", 574.68, 1220.0], ["TopMetal1", 574.68, 1280.0], ["TopMetal1", 574.68, 1340.0], ["TopMetal1", 574.68, 1400.0], ["TopMetal1", 574.68, 1460.0], ["TopMetal1", 574.68, 1520.0],
  ["TopMetal1", 625.08, 20.0], ["TopMetal1", 625.08, 80.0], ["TopMetal1", 625.08, 140.0], ["TopMetal1", 625.08, 200.0], ["TopMetal1", 625.08, 260.0], ["TopMetal1", 625.08, 320.0], ["TopMetal1", 625.08, 380.0], ["TopMetal1", 625.08, 440.0], ["TopMetal1", 625.08, 500.0], ["TopMetal1", 625.08, 560.0], ["TopMetal1", 625.08, 620.0], ["TopMetal1", 625.08, 680.0], ["TopMetal1", 625.08, 740.0], ["TopMetal1", 625.08, 800.0], ["TopMetal1", 625.08, 860.0], ["TopMetal1", 625.08, 920.0], ["TopMetal1", 625.08, 980.0], ["TopMetal1", 625.08, 1040.0], ["TopMetal1", 625.08, 1100.0], ["TopMetal1", 625.08, 1160.0], ["TopMetal1", 625.08, 1220.0], ["TopMetal1", 625.08, 1280.0], ["TopMetal1", 625.08, 1340.0], ["TopMetal1", 625.08, 1400.0], ["TopMetal1", 625.08, 1460.0], ["TopMetal1", 625.08, 1520.0],
  ["TopMetal1", 675.48, 20.0], ["TopMetal1", 675.48, 80.0], ["TopMetal1", 675.48, 140.0], ["TopMetal1", 675.48, 200.0], ["TopMetal1", 675.48, 260.0], ["TopMetal1", 675.48, 320.0], ["TopMetal1", 675.48, 380.0], ["TopMetal1", 675.48, 440.0], ["TopMetal1", 675.48, 500.0], ["TopMetal1", 675.48, 560.0], ["TopMetal1", 675.48, 620.0], ["TopMetal1", 675.48, 680.0], ["TopMetal1", 675.48, 740.0], ["TopMetal1", 675.48, 800.0], ["TopMetal1", 675.48, 860.0], ["TopMetal1", 675.48, 920.0], ["TopMetal1", 675.48, 980.0], ["TopMetal1", 675.48, 1040.0], ["TopMetal1", 675.48, 1100.0], ["TopMetal1", 675.48, 1160.0], ["TopMetal1", 675.48, 1220.0], ["TopMetal1", 675.48, 1280.0], ["TopMetal1", 675.48, 1340.0], ["TopMetal1", 675.48, 1400.0], ["TopMetal1", 675.48, 1460.0], ["TopMetal1", 675.48, 1520.0],
  ["TopMetal1", 725.88, 20.0], ["TopMetal1", 725.88, 80.0], ["TopMetal1", 725.88, 140.0], ["TopMetal1", 725.88, 200.0], ["TopMetal1", 725.88, 260.0], ["TopMetal1", 725.88, 320.0], ["TopMetal1", 725.88, 380.0], ["TopMetal1", 725.88, 440.0], ["TopMetal1", 725.88, 500.0], ["TopMetal1", 725.88, 560.0], ["TopMetal1", 725.88, 620.0], ["TopMetal1", 725.88, 680.0], ["TopMetal1", 725.88, 740.0], ["TopMetal1", 725.88, 800.0], ["TopMetal1", 725.88, 860.0], ["TopMetal1", 725.88, 920.0], ["TopMetal1", 725.88, 980.0], ["TopMetal1", 725.88, 1040.0], ["TopMetal1", 725.88, 1100.0], ["TopMetal1", 725.88, 1160.0], ["TopMetal1", 725.88, 1220.0], ["TopMetal1", 725.88, 1280.0], ["TopMetal1", 725.88, 1340.0], ["TopMetal1", 725.88, 1400.0], ["TopMetal1", 725.88, 1460.0], ["TopMetal1", 725.88, 1520.0],
  ["TopMetal1", 776.28, 20.0], ["TopMetal1", 776.28, 80.0], ["TopMetal1", 776.28, 140.0], ["TopMetal1", 776.28, 200.0], ["TopMetal1", 776.28, 260.0], ["TopMetal1", 776.28, 320.0], ["TopMetal1", 776.28, 380.0], ["TopMetal1", 776.28, 440.0], ["TopMetal1", 776.28, 500.0], ["TopMetal1", 776.28, 560.0], ["TopMetal1", 776.28, 620.0], ["TopMetal1", 776.28, 680.0], ["TopMetal1", 776.28, 740.0], ["TopMetal1", 776.28, 800.0], ["TopMetal1", 776.28, 860.0], ["TopMetal1", 776.28, 920.0], ["TopMetal1", 776.28, 980.0], ["TopMetal1", 776.28, 1040.0], ["TopMetal1", 776.28, 1100.0], ["TopMetal1", 776.28, 1160.0], ["TopMetal1", 776.28, 1220.0], ["TopMetal1", 776.28, 1280.0], ["TopMetal1", 776.28, 1340.0], ["TopMetal1", 776.28, 1400.0], ["TopMetal1", 776.28, 1460.0], ["TopMetal1", 776.28, 1520.0],
  ["TopMetal1", 826.68, 20.0], ["TopMetal1", 826.68, 80.0], ["TopMetal1", 826.68, 140.0], ["TopMetal1", 826.68, 200.0], ["TopMetal1", 826.68, 260.0], ["TopMetal1", 826.68, 320.0], ["TopMetal1", 826.68, 380.0], ["TopMetal1", 826.68, 440.0], ["TopMetal1", 826.68, 500.0], ["TopMetal1", 826.68, 560.0], ["TopMetal1", 826.68, 620.0], ["TopMetal1", 826.68, 680.0], ["TopMetal1", 826.68, 740.0], ["TopMetal1", 826.68, 800.0], ["TopMetal1", 826.68, 860.0], ["TopMetal1", 826.68, 920.0], ["TopMetal1", 826.68, 980.0], ["TopMetal1", 826.68, 1040.0], ["TopMetal1", 826.68, 1100.0], ["TopMetal1", 826.68, 1160.0], ["TopMetal1", 826.68, 1220.0], ["TopMetal1", 826.68, 1280.0], ["TopMetal1", 826.68, 1340.0], ["TopMetal1", 826.68, 1400.0], ["TopMetal1", 826.68, 1460.0], ["TopMetal1", 826.68, 1520.0],
  ["TopMetal1", 877.08, 20.0], ["TopMetal1", 877.08, 80.0], ["TopMetal1", 877.08, 140.0], ["TopMetal1", 877.08, 200.0], ["TopMetal1", 877.08, 260.0], ["TopMetal1", 877.08, 320.0], ["TopMetal1", 877.08, 380.0], ["TopMetal1", 877.08, 440.0], ["TopMetal1", 877.08, 500.0], ["TopMetal1", 877.08, 560.0], ["TopMetal1", 877.08, 620.0], ["TopMetal1", 877.08, 680.0], ["TopMetal1", 877.08, 740.0], ["TopMetal1", 877.08, 800.0], ["TopMetal1", 877.08, 860.0], ["TopMetal1", 877.08, 920.0], ["TopMetal1", 877.08, 980.0], ["TopMetal1", 877.08, 1040.0], ["TopMetal1", 877.08, 1100.0], ["TopMetal1", 877.08, 1160.0], ["TopMetal1", 877.08, 1220.0], ["TopMetal1", 877.08, 1280.0], ["TopMetal1", 877.08, 1340.0], ["TopMetal1", 877.08, 1400.0], ["TopMetal1", 877.08, 1460.0], ["TopMetal1", 877.08, 1520.0],
  ["TopMetal1", 927.48, 20.0], ["TopMetal1", 927.48, 80.0], ["TopMetal1", 927.48, 140.0], ["TopMetal1", 927.48, 200.0], ["TopMetal1", 927.48, 260.0], ["TopMetal1", 927.48, 320.0], ["TopMetal1", 927.48, 380.0], ["TopMetal1", 927.48, 440.0], ["TopMetal1", 927.48, 500.0], ["TopMetal1", 927.48, 560.0], ["TopMetal1", 927.48, 620.0], ["TopMetal1", 927.48, 680.0], ["TopMetal1", 927.48, 740.0], ["TopMetal1", 927.48, 800.0], ["TopMetal1", 927.48, 860.0], ["TopMetal1", 927.48, 920.0], ["TopMetal1", 927.48, 980.0], ["TopMetal1", 927.48, 1040.0], ["TopMetal1", 927.48, 1100.0], ["TopMetal1", 927.48, 1160.0], ["TopMetal1", 927.48, 1220.0], ["TopMetal1", 927.48, 1280.0], ["TopMetal1", 927.48, 1340.0], ["TopMetal1", 927.48, 1400.0], ["TopMetal1", 927.48, 1460.0], ["TopMetal1", 927.48, 1520.0],
  ["TopMetal1", 977.88, 20.0], ["TopMetal1", 977.88, 80.0], ["TopMetal1", 977.88, 140.0], ["TopMetal1", 977.88, 200.0], ["TopMetal1", 977.88, 260.0], ["TopMetal1", 977.88, 320.0], ["TopMetal1", 977.88, 380.0], ["TopMetal1", 977.88, 440.0], ["TopMetal1", 977.88, 500.0], ["TopMetal1", 977.88, 560.0], ["TopMetal1", 977.88, 620.0], ["TopMetal1", 977.88, 680.0], ["TopMetal1", 977.88, 740.0], ["TopMetal1", 977.88, 800.0], ["TopMetal1", 977.88, 860.0], ["TopMetal1", 977.88, 920.0], ["TopMetal1", 977.88, 980.0], ["TopMetal1", 977.88, 1040.0], ["TopMetal1", 977.88, 1100.0], ["TopMetal1", 977.88, 1160.0], ["TopMetal1", 977.88, 1220.0], ["TopMetal1", 977.88, 1280.0], ["TopMetal1", 977.88, 1340.0], ["TopMetal1", 977.88, 1400.0], ["TopMetal1", 977.88, 1460.0], ["TopMetal1", 977.88, 1520.0],
  ["TopMetal1", 1028.28, 20.0], ["TopMetal1", 1028.28, 80.0], ["TopMetal1", 1028.28, 140.0], ["TopMetal1", 1028.28, 200.0], ["TopMetal1", 1028.28, 260.0], ["TopMetal1", 1028.28, 320.0], ["TopMetal1", 1028.28, 380.0], ["TopMetal1", 1028.28, 440.0], ["TopMetal1", 1028.28, 500.0], ["TopMetal1", 1028.28, 560.0], ["TopMetal1", 1028.28, 620.0], ["TopMetal1", 1028.28, 680.0], ["TopMetal1", 1028.28, 740.0], ["TopMetal1", 1028.28, 800.0], ["TopMetal1", 1028.28, 860.0], ["TopMetal1", 1028.28, 920.0], ["TopMetal1", 1028.28, 980.0], ["TopMetal1", 1028.28, 1040.0], ["TopMetal1", 1028.28, 1100.0], ["TopMetal1", 1028.28, 1160.0], ["TopMetal1", 1028.28, 1220.0], ["TopMetal1", 1028.28, 1280.0], ["TopMetal1", 1028.28, 1340.0], ["TopMetal1", 1028.28, 1400.0], ["TopMetal1", 1028.28, 1460.0], ["TopMetal1", 1028.28, 1520.0],
]
