include = "signoff/clp_top.limits.toml"
name = "clp_top-b"
design = "build/eco/zero_base/clp_top.json"
patience = 4

# clk_dram is clk_core divided by two at the central tap, and its rising edges coincide with
# clk_core's, so paths between them are single-cycle paths of clk_core
related_clocks = [["clk_core", "clk_dram"]]

# the top's own netlist is revision A's; the database and GDS carry revision B's lane views
[files]
synth = "build/flow/clp_top/synth.v"
odb = "build/flow/clp_top_b/final.odb"
gds = "build/flow/clp_top_b/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/clp_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clp_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after global placement"

# a lockup latch where a chain passes from clk_core flops to clk_dram flops
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from its clk_core flops to its clk_dram flops"

# both resets are asserted asynchronously and released through two-stage reset synchronizers in
# the clock domain that they reset, and the joint synchronizer that fixes the divider's phase
# (architecture, Clocks, resets and modes)
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_clock.u_joint_sync.stage[*]_reg", "u_core_sync.u_sync.stage[*]_reg"]
reason = "asynchronous active-low core reset, released in clk_core by the core reset synchronizer and the joint synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_dram_n"]
to = ["u_clock.u_joint_sync.stage[*]_reg", "u_dram_sync.u_sync.stage[*]_reg"]
reason = "asynchronous active-low DRAM-side reset, released by the DRAM reset synchronizer and the joint synchronizer"

# in func mode the scan inputs carry no data, and their setup is left to shift mode
[[crossing]]
scheme = "static"
from = ["scan_in*"]
modes = ["func"]
reason = "scan inputs are read only while scan_en is 1; in func mode scan_en is 0, no register takes them (the rtl check proves every register at scan_en = 0), and their setup is judged in shift mode"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

# revision B's lane, judged at its own level by the run of signoff/clp_lane_zero_base.toml
[[macro]]
name = "clp_lane"
lef = "build/flow/clp_lane_zero_base/clp_lane.lef"
gds = "build/flow/clp_lane_zero_base/final.gds"
lib = { slow = "build/flow/clp_lane_zero_base/clp_lane_SS.lib", typical = "build/flow/clp_lane_zero_base/clp_lane_TT.lib", fast = "build/flow/clp_lane_zero_base/clp_lane_FF.lib" }
report = "build/signoff/clp_lane_zero_base/report.json"

[[macro]]
name = "clp_remap"
lef = "build/flow/clp_remap/clp_remap.lef"
gds = "build/flow/clp_remap/final.gds"
lib = { slow = "build/flow/clp_remap/clp_remap_SS.lib", typical = "build/flow/clp_remap/clp_remap_TT.lib", fast = "build/flow/clp_remap/clp_remap_FF.lib" }

# scan ports carry data only while shifting, where the entry below budgets them
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.010]
output_ns = [0.0, 0.010]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# the top itself is revision A's: only the lane views beneath it change
[frozen]
start = "build/flow/clp_top/final.odb"
keep = ["netlist", "placement", "base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]

# the chip's M8 straps feed the M7 straps where they cross (integration notes, power); generated
# by scripts/feed_points.tcl from the floorplan
[power]
sources.VDD = [
  ["M7", 2.720, 12.000],
  ["M7", 2.720, 52.000],
  ["M7", 2.720, 92.000],
  ["M7", 2.720, 132.000],
  ["M7", 13.520, 12.000],
  ["M7", 13.520, 52.000],
  ["M7", 13.520, 92.000],
  ["M7", 13.520, 132.000],
  ["M7", 24.320, 12.000],
  ["M7", 24.320, 52.000],
  ["M7", 24.320, 92.000],
  ["M7", 24.320, 132.000],
  ["M7", 35.120, 12.000],
  ["M7", 35.120, 52.000],
  ["M7", 35.120, 92.000],
  ["M7", 35.120, 132.000],
  ["M7", 45.920, 12.000],
  ["M7", 45.920, 52.000],
  ["M7", 45.920, 92.000],
  ["M7", 45.920, 132.000],
  ["M7", 56.720, 12.000],
  ["M7", 56.720, 52.000],
  ["M7", 56.720, 92.000],
  ["M7", 56.720, 132.000],
  ["M7", 67.520, 12.000],
  ["M7", 67.520, 52.000],
  ["M7", 67.520, 92.000],
  ["M7", 67.520, 132.000],
  ["M7", 78.320, 12.000],
  ["M7", 78.320, 52.000],
  ["M7", 78.320, 92.000],
  ["M7", 78.320, 132.000],
  ["M7", 89.120, 12.000],
  ["M7", 89.120, 52.000],
  ["M7", 89.120, 92.000],
  ["M7", 89.120, 132.000],
  ["M7", 99.920, 12.000],
  ["M7", 99.920, 52.000],
  ["M7", 99.920, 92.000],
  ["M7", 99.920, 132.000],
  ["M7", 106.688, 12.000],
  ["M7", 106.688, 52.000],
  ["M7", 106.688, 92.000],
  ["M7", 106.688, 132.000],
  ["M7", 108.032, 12.000],
  ["M7", 108.032, 52.000],
  ["M7", 108.032, 92.000],
  ["M7", 108.032, 132.000],
  ["M7", 109.376, 12.000],
  ["M7", 109.376, 52.000],
  ["M7", 109.376, 92.000],
  ["M7", 109.376, 132.000],
  ["M7", 110.720, 12.000],
  ["M7", 110.720, 52.000],
  ["M7", 110.720, 92.000],
  ["M7", 110.720, 132.000],
  ["M7", 112.064, 12.000],
  ["M7", 112.064, 52.000],
  ["M7", 112.064, 92.000],
  ["M7", 112.064, 132.000],
  ["M7", 113.408, 12.000],
  ["M7", 113.408, 52.000],
  ["M7", 113.408, 92.000],
  ["M7", 113.408, 132.000],
  ["M7", 114.752, 12.000],
  ["M7", 114.752, 52.000],
  ["M7", 114.752, 92.000],
  ["M7", 114.752, 132.000],
  ["M7", 121.520, 12.000],
  ["M7", 121.520, 52.000],
  ["M7", 121.520, 92.000],
  ["M7", 121.520, 132.000],
  ["M7", 132.320, 12.000],
  ["M7", 132.320, 52.000],
  ["M7", 132.320, 92.000],
  ["M7", 132.320, 132.000],
  ["M7", 143.120, 12.000],
  ["M7", 143.120, 52.000],
  ["M7", 143.120, 92.000],
  ["M7", 143.120, 132.000],
  ["M7", 153.920, 12.000],
  ["M7", 153.920, 52.000],
  ["M7", 153.920, 92.000],
  ["M7", 153.920, 132.000],
  ["M7", 164.720, 12.000],
  ["M7", 164.720, 52.000],
  ["M7", 164.720, 92.000],
  ["M7", 164.720, 132.000],
  ["M7", 175.520, 12.000],
  ["M7", 175.520, 52.000],
  ["M7", 175.520, 92.000],
  ["M7", 175.520, 132.000],
  ["M7", 186.320, 12.000],
  ["M7", 186.320, 52.000],
  ["M7", 186.320, 92.000],
  ["M7", 186.320, 132.000],
  ["M7", 197.120, 12.000],
  ["M7", 197.120, 52.000],
  ["M7", 197.120, 92.000],
  ["M7", 197.120, 132.000],
  ["M7", 207.920, 12.000],
  ["M7", 207.920, 52.000],
  ["M7", 207.920, 92.000],
  ["M7", 207.920, 132.000],
  ["M7", 218.720, 12.000],
  ["M7", 218.720, 52.000],
  ["M7", 218.720, 92.000],
  ["M7", 218.720, 132.000],
  ["M7", 229.520, 12.000],
  ["M7", 229.520, 52.000],
  ["M7", 229.520, 92.000],
  ["M7", 229.520, 132.000],
  ["M7", 240.320, 12.000],
  ["M7", 240.320, 52.000],
  ["M7", 240.320, 92.000],
  ["M7", 240.320, 132.000],
  ["M7", 251.120, 12.000],
  ["M7", 251.120, 52.000],
  ["M7", 251.120, 92.000],
  ["M7", 251.120, 132.000],
  ["M7", 261.920, 12.000],
  ["M7", 261.920, 52.000],
  ["M7", 261.920, 92.000],
  ["M7", 261.920, 132.000],
  ["M7", 272.720, 12.000],
  ["M7", 272.720, 52.000],
  ["M7", 272.720, 92.000],
  ["M7", 272.720, 132.000],
  ["M7", 283.520, 12.000],
  ["M7", 283.520, 52.000],
  ["M7", 283.520, 92.000],
  ["M7", 283.520, 132.000],
  ["M7", 294.320, 12.000],
  ["M7", 294.320, 52.000],
  ["M7", 294.320, 92.000],
  ["M7", 294.320, 132.000],
  ["M7", 305.120, 12.000],
  ["M7", 305.120, 52.000],
  ["M7", 305.120, 92.000],
  ["M7", 305.120, 132.000],
  ["M7", 315.920, 12.000],
  ["M7", 315.920, 52.000],
  ["M7", 315.920, 92.000],
  ["M7", 315.920, 132.000],
  ["M7", 322.688, 12.000],
  ["M7", 322.688, 52.000],
  ["M7", 322.688, 92.000],
  ["M7", 322.688, 132.000],
  ["M7", 324.032, 12.000],
  ["M7", 324.032, 52.000],
  ["M7", 324.032, 92.000],
  ["M7", 324.032, 132.000],
  ["M7", 325.376, 12.000],
  ["M7", 325.376, 52.000],
  ["M7", 325.376, 92.000],
  ["M7", 325.376, 132.000],
  ["M7", 326.720, 12.000],
  ["M7", 326.720, 52.000],
  ["M7", 326.720, 92.000],
  ["M7", 326.720, 132.000],
  ["M7", 328.064, 12.000],
  ["M7", 328.064, 52.000],
  ["M7", 328.064, 92.000],
  ["M7", 328.064, 132.000],
  ["M7", 329.408, 12.000],
  ["M7", 329.408, 52.000],
  ["M7", 329.408, 92.000],
  ["M7", 329.408, 132.000],
  ["M7", 330.752, 12.000],
  ["M7", 330.752, 52.000],
  ["M7", 330.752, 92.000],
  ["M7", 330.752, 132.000],
  ["M7", 337.520, 12.000],
  ["M7", 337.520, 52.000],
  ["M7", 337.520, 92.000],
  ["M7", 337.520, 132.000],
  ["M7", 348.320, 12.000],
  ["M7", 348.320, 52.000],
  ["M7", 348.320, 92.000],
  ["M7", 348.320, 132.000],
  ["M7", 359.120, 12.000],
  ["M7", 359.120, 52.000],
  ["M7", 359.120, 92.000],
  ["M7", 359.120, 132.000],
  ["M7", 369.920, 12.000],
  ["M7", 369.920, 52.000],
  ["M7", 369.920, 92.000],
  ["M7", 369.920, 132.000],
  ["M7", 380.720, 12.000],
  ["M7", 380.720, 52.000],
  ["M7", 380.720, 92.000],
  ["M7", 380.720, 132.000],
  ["M7", 391.520, 12.000],
  ["M7", 391.520, 52.000],
  ["M7", 391.520, 92.000],
  ["M7", 391.520, 132.000],
  ["M7", 402.320, 12.000],
  ["M7", 402.320, 52.000],
  ["M7", 402.320, 92.000],
  ["M7", 402.320, 132.000],
  ["M7", 413.120, 12.000],
  ["M7", 413.120, 52.000],
  ["M7", 413.120, 92.000],
  ["M7", 413.120, 132.000],
  ["M7", 423.920, 12.000],
  ["M7", 423.920, 52.000],
  ["M7", 423.920, 92.000],
  ["M7", 423.920, 132.000],
  ["M7", 434.720, 12.000],
  ["M7", 434.720, 52.000],
  ["M7", 434.720, 92.000],
  ["M7", 434.720, 132.000],
  ["M7", 445.520, 12.000],
  ["M7", 445.520, 52.000],
  ["M7", 445.520, 92.000],
  ["M7", 445.520, 132.000],
  ["M7", 456.320, 12.000],
  ["M7", 456.320, 52.000],
  ["M7", 456.320, 92.000],
  ["M7", 456.320, 132.000],
  ["M7", 467.120, 12.000],
  ["M7", 467.120, 52.000],
  ["M7", 467.120, 92.000],
  ["M7", 467.120, 132.000],
  ["M7", 477.920, 12.000],
  ["M7", 477.920, 52.000],
  ["M7", 477.920, 92.000],
  ["M7", 477.920, 132.000],
  ["M7", 488.720, 12.000],
  ["M7", 488.720, 52.000],
  ["M7", 488.720, 92.000],
  ["M7", 488.720, 132.000],
  ["M7", 499.520, 12.000],
  ["M7", 499.520, 52.000],
  ["M7", 499.520, 92.000],
  ["M7", 499.520, 132.000],
  ["M7", 506.288, 12.000],
  ["M7", 506.288, 52.000],
  ["M7", 506.288, 92.000],
  ["M7", 506.288, 132.000],
  ["M7", 507.632, 12.000],
  ["M7", 507.632, 52.000],
  ["M7", 507.632, 92.000],
  ["M7", 507.632, 132.000],
  ["M7", 508.976, 12.000],
  ["M7", 508.976, 52.000],
  ["M7", 508.976, 92.000],
  ["M7", 508.976, 132.000],
  ["M7", 510.320, 12.000],
  ["M7", 510.320, 52.000],
  ["M7", 510.320, 92.000],
  ["M7", 510.320, 132.000],
  ["M7", 511.664, 12.000],
  ["M7", 511.664, 52.000],
  ["M7", 511.664, 92.000],
  ["M7", 511.664, 132.000],
  ["M7", 513.008, 12.000],
  ["M7", 513.008, 52.000],
  ["M7", 513.008, 92.000],
  ["M7", 513.008, 132.000],
  ["M7", 514.352, 12.000],
  ["M7", 514.352, 52.000],
  ["M7", 514.352, 92.000],
  ["M7", 514.352, 132.000],
  ["M7", 521.120, 12.000],
  ["M7", 521.120, 52.000],
  ["M7", 521.120, 92.000],
  ["M7", 521.120, 132.000],
  ["M7", 531.920, 12.000],
  ["M7", 531.920, 52.000],
  ["M7", 531.920, 92.000],
  ["M7", 531.920, 132.000],
  ["M7", 542.720, 12.000],
  ["M7", 542.720, 52.000],
  ["M7", 542.720, 92.000],
  ["M7", 542.720, 132.000],
  ["M7", 553.520, 12.000],
  ["M7", 553.520, 52.000],
  ["M7", 553.520, 92.000],
  ["M7", 553.520, 132.000],
  ["M7", 564.320, 12.000],
  ["M7", 564.320, 52.000],
  ["M7", 564.320, 92.000],
  ["M7", 564.320, 132.000],
  ["M7", 575.120, 12.000],
  ["M7", 575.120, 52.000],
  ["M7", 575.120, 92.000],
  ["M7", 575.120, 132.000],
  ["M7", 585.920, 12.000],
  ["M7", 585.920, 52.000],
  ["M7", 585.920, 92.000],
  ["M7", 585.920, 132.000],
  ["M7", 596.720, 12.000],
  ["M7", 596.720, 52.000],
  ["M7", 596.720, 92.000],
  ["M7", 596.720, 132.000],
  ["M7", 607.520, 12.000],
  ["M7", 607.520, 52.000],
  ["M7", 607.520, 92.000],
  ["M7", 607.520, 132.000],
  ["M7", 618.320, 12.000],
  ["M7", 618.320, 52.000],
  ["M7", 618.320, 92.000],
  ["M7", 618.320, 132.000],
  ["M7", 629.120, 12.000],
  ["M7", 629.120, 52.000],
  ["M7", 629.120, 92.000],
  ["M7", 629.120, 132.000],
  ["M7", 639.920, 12.000],
  ["M7", 639.920, 52.000],
  ["M7", 639.920, 92.000],
  ["M7", 639.920, 132.000],
  ["M7", 650.720, 12.000],
  ["M7", 650.720, 52.000],
  ["M7", 650.720, 92.000],
  ["M7", 650.720, 132.000],
  ["M7", 661.520, 12.000],
  ["M7", 661.520, 52.000],
  ["M7", 661.520, 92.000],
  ["M7", 661.520, 132.000],
  ["M7", 672.320, 12.000],
  ["M7", 672.320, 52.000],
  ["M7", 672.320, 92.000],
  ["M7", 672.320, 132.000],
  ["M7", 683.120, 12.000],
  ["M7", 683.120, 52.000],
  ["M7", 683.120, 92.000],
  ["M7", 683.120, 132.000],
  ["M7", 689.888, 12.000],
  ["M7", 689.888, 52.000],
  ["M7", 689.888, 92.000],
  ["M7", 689.888, 132.000],
  ["M7", 691.232, 12.000],
  ["M7", 691.232, 52.000],
  ["M7", 691.232, 92.000],
  ["M7", 691.232, 132.000],
  ["M7", 692.576, 12.000],
  ["M7", 692.576, 52.000],
  ["M7", 692.576, 92.000],
  ["M7", 692.576, 132.000],
  ["M7", 693.920, 12.000],
  ["M7", 693.920, 52.000],
  ["M7", 693.920, 92.000],
  ["M7", 693.920, 132.000],
  ["M7", 695.264, 12.000],
  ["M7", 695.264, 52.000],
  ["M7", 695.264, 92.000],
  ["M7", 695.264, 132.000],
  ["M7", 696.608, 12.000],
  ["M7", 696.608, 52.000],
  ["M7", 696.608, 92.000],
  ["M7", 696.608, 132.000],
  ["M7", 697.952, 12.000],
  ["M7", 697.952, 52.000],
  ["M7", 697.952, 92.000],
  ["M7", 697.952, 132.000],
  ["M7", 704.720, 12.000],
  ["M7", 704.720, 52.000],
  ["M7", 704.720, 92.000],
  ["M7", 704.720, 132.000],
  ["M7", 715.520, 12.000],
  ["M7", 715.520, 52.000],
  ["M7", 715.520, 92.000],
  ["M7", 715.520, 132.000],
  ["M7", 726.320, 12.000],
  ["M7", 726.320, 52.000],
  ["M7", 726.320, 92.000],
  ["M7", 726.320, 132.000],
  ["M7", 737.120, 12.000],
  ["M7", 737.120, 52.000],
  ["M7", 737.120, 92.000],
  ["M7", 737.120, 132.000],
  ["M7", 747.920, 12.000],
  ["M7", 747.920, 52.000],
  ["M7", 747.920, 92.000],
  ["M7", 747.920, 132.000],
  ["M7", 758.720, 12.000],
  ["M7", 758.720, 52.000],
  ["M7", 758.720, 92.000],
  ["M7", 758.720, 132.000],
  ["M7", 769.520, 12.000],
  ["M7", 769.520, 52.000],
  ["M7", 769.520, 92.000],
  ["M7", 769.520, 132.000],
  ["M7", 780.320, 12.000],
  ["M7", 780.320, 52.000],
  ["M7", 780.320, 92.000],
  ["M7", 780.320, 132.000],
  ["M7", 791.120, 12.000],
  ["M7", 791.120, 52.000],
  ["M7", 791.120, 92.000],
  ["M7", 791.120, 132.000],
  ["M7", 801.920, 12.000],
  ["M7", 801.920, 52.000],
  ["M7", 801.920, 92.000],
  ["M7", 801.920, 132.000],
  ["M7", 812.720, 12.000],
  ["M7", 812.720, 52.000],
  ["M7", 812.720, 92.000],
  ["M7", 812.720, 132.000],
  ["M7", 823.520, 12.000],
  ["M7", 823.520, 52.000],
  ["M7", 823.520, 92.000],
  ["M7", 823.520, 132.000],
  ["M7", 834.320, 12.000],
  ["M7", 834.320, 52.000],
  ["M7", 834.320, 92.000],
  ["M7", 834.320, 132.000],
  ["M7", 845.120, 12.000],
  ["M7", 845.120, 52.000],
  ["M7", 845.120, 92.000],
  ["M7", 845.120, 132.000],
  ["M7", 855.920, 12.000],
  ["M7", 855.920, 52.000],
  ["M7", 855.920, 92.000],
  ["M7", 855.920, 132.000],
  ["M7", 866.720, 12.000],
  ["M7", 866.720, 52.000],
  ["M7", 866.720, 92.000],
  ["M7", 866.720, 132.000],
  ["M7", 877.520, 12.000],
  ["M7", 877.520, 52.000],
  ["M7", 877.520, 92.000],
  ["M7", 877.520, 132.000],
  ["M7", 888.320, 12.000],
  ["M7", 888.320, 52.000],
  ["M7", 888.320, 92.000],
  ["M7", 888.320, 132.000],
  ["M7", 899.120, 12.000],
  ["M7", 899.120, 52.000],
  ["M7", 899.120, 92.000],
  ["M7", 899.120, 132.000],
  ["M7", 905.888, 12.000],
  ["M7", 905.888, 52.000],
  ["M7", 905.888, 92.000],
  ["M7", 905.888, 132.000],
  ["M7", 907.232, 12.000],
  ["M7", 907.232, 52.000],
  ["M7", 907.232, 92.000],
  ["M7", 907.232, 132.000],
  ["M7", 908.576, 12.000],
  ["M7", 908.576, 52.000],
  ["M7", 908.576, 92.000],
  ["M7", 908.576, 132.000],
  ["M7", 909.920, 12.000],
  ["M7", 909.920, 52.000],
  ["M7", 909.920, 92.000],
  ["M7", 909.920, 132.000],
  ["M7", 911.264, 12.000],
  ["M7", 911.264, 52.000],
  ["M7", 911.264, 92.000],
  ["M7", 911.264, 132.000],
  ["M7", 912.608, 12.000],
  ["M7", 912.608, 52.000],
  ["M7", 912.608, 92.000],
  ["M7", 912.608, 132.000],
  ["M7", 913.952, 12.000],
  ["M7", 913.952, 52.000],
  ["M7", 913.952, 92.000],
  ["M7", 913.952, 132.000],
  ["M7", 920.720, 12.000],
  ["M7", 920.720, 52.000],
  ["M7", 920.720, 92.000],
  ["M7", 920.720, 132.000],
  ["M7", 931.520, 12.000],
  ["M7", 931.520, 52.000],
  ["M7", 931.520, 92.000],
  ["M7", 931.520, 132.000],
  ["M7", 942.320, 12.000],
  ["M7", 942.320, 52.000],
  ["M7", 942.320, 92.000],
  ["M7", 942.320, 132.000],
  ["M7", 953.120, 12.000],
  ["M7", 953.120, 52.000],
  ["M7", 953.120, 92.000],
  ["M7", 953.120, 132.000],
  ["M7", 963.920, 12.000],
  ["M7", 963.920, 52.000],
  ["M7", 963.920, 92.000],
  ["M7", 963.920, 132.000],
  ["M7", 974.720, 12.000],
  ["M7", 974.720, 52.000],
  ["M7", 974.720, 92.000],
  ["M7", 974.720, 132.000],
  ["M7", 985.520, 12.000],
  ["M7", 985.520, 52.000],
  ["M7", 985.520, 92.000],
  ["M7", 985.520, 132.000],
  ["M7", 996.320, 12.000],
  ["M7", 996.320, 52.000],
  ["M7", 996.320, 92.000],
  ["M7", 996.320, 132.000],
  ["M7", 1007.120, 12.000],
  ["M7", 1007.120, 52.000],
  ["M7", 1007.120, 92.000],
  ["M7", 1007.120, 132.000],
  ["M7", 1017.920, 12.000],
  ["M7", 1017.920, 52.000],
  ["M7", 1017.920, 92.000],
  ["M7", 1017.920, 132.000],
]
sources.VSS = [
  ["M7", 2.080, 32.000],
  ["M7", 2.080, 72.000],
  ["M7", 2.080, 112.000],
  ["M7", 12.880, 32.000],
  ["M7", 12.880, 72.000],
  ["M7", 12.880, 112.000],
  ["M7", 23.680, 32.000],
  ["M7", 23.680, 72.000],
  ["M7", 23.680, 112.000],
  ["M7", 34.480, 32.000],
  ["M7", 34.480, 72.000],
  ["M7", 34.480, 112.000],
  ["M7", 45.280, 32.000],
  ["M7", 45.280, 72.000],
  ["M7", 45.280, 112.000],
  ["M7", 56.080, 32.000],
  ["M7", 56.080, 72.000],
  ["M7", 56.080, 112.000],
  ["M7", 66.880, 32.000],
  ["M7", 66.880, 72.000],
  ["M7", 66.880, 112.000],
  ["M7", 77.680, 32.000],
  ["M7", 77.680, 72.000],
  ["M7", 77.680, 112.000],
  ["M7", 88.480, 32.000],
  ["M7", 88.480, 72.000],
  ["M7", 88.480, 112.000],
  ["M7", 99.280, 32.000],
  ["M7", 99.280, 72.000],
  ["M7", 99.280, 112.000],
  ["M7", 106.048, 32.000],
  ["M7", 106.048, 72.000],
  ["M7", 106.048, 112.000],
  ["M7", 107.392, 32.000],
  ["M7", 107.392, 72.000],
  ["M7", 107.392, 112.000],
  ["M7", 108.736, 32.000],
  ["M7", 108.736, 72.000],
  ["M7", 108.736, 112.000],
  ["M7", 110.080, 32.000],
  ["M7", 110.080, 72.000],
  ["M7", 110.080, 112.000],
  ["M7", 111.424, 32.000],
  ["M7", 111.424, 72.000],
  ["M7", 111.424, 112.000],
  ["M7", 112.768, 32.000],
  ["M7", 112.768, 72.000],
  ["M7", 112.768, 112.000],
  ["M7", 114.112, 32.000],
  ["M7", 114.112, 72.000],
  ["M7", 114.112, 112.000],
  ["M7", 120.880, 32.000],
  ["M7", 120.880, 72.000],
  ["M7", 120.880, 112.000],
  ["M7", 131.680, 32.000],
  ["M7", 131.680, 72.000],
  ["M7", 131.680, 112.000],
  ["M7", 142.480, 32.000],
  ["M7", 142.480, 72.000],
  ["M7", 142.480, 112.000],
  ["M7", 153.280, 32.000],
  ["M7", 153.280, 72.000],
  ["M7", 153.280, 112.000],
  ["M7", 164.080, 32.000],
  ["M7", 164.080, 72.000],
  ["M7", 164.080, 112.000],
  ["M7", 174.880, 32.000],
  ["M7", 174.880, 72.000],
  ["M7", 174.880, 112.000],
  ["M7", 185.680, 32.000],
  ["M7", 185.680, 72.000],
  ["M7", 185.680, 112.000],
  ["M7", 196.480, 32.000],
  ["M7", 196.480, 72.000],
  ["M7", 196.480, 112.000],
  ["M7", 207.280, 32.000],
  ["M7", 207.280, 72.000],
  ["M7", 207.280, 112.000],
  ["M7", 218.080, 32.000],
  ["M7", 218.080, 72.000],
  ["M7", 218.080, 112.000],
  ["M7", 228.880, 32.000],
  ["M7", 228.880, 72.000],
  ["M7", 228.880, 112.000],
  ["M7", 239.680, 32.000],
  ["M7", 239.680, 72.000],
  ["M7", 239.680, 112.000],
  ["M7", 250.480, 32.000],
  ["M7", 250.480, 72.000],
  ["M7", 250.480, 112.000],
  ["M7", 261.280, 32.000],
  ["M7", 261.280, 72.000],
  ["M7", 261.280, 112.000],
  ["M7", 272.080, 32.000],
  ["M7", 272.080, 72.000],
  ["M7", 272.080, 112.000],
  ["M7", 282.880, 32.000],
  ["M7", 282.880, 72.000],
  ["M7", 282.880, 112.000],
  ["M7", 293.680, 32.000],
  ["M7", 293.680, 72.000],
  ["M7", 293.680, 112.000],
  ["M7", 304.480, 32.000],
  ["M7", 304.480, 72.000],
  ["M7", 304.480, 112.000],
  ["M7", 315.280, 32.000],
  ["M7", 315.280, 72.000],
  ["M7", 315.280, 112.000],
  ["M7", 322.048, 32.000],
  ["M7", 322.048, 72.000],
  ["M7", 322.048, 112.000],
  ["M7", 323.392, 32.000],
  ["M7", 323.392, 72.000],
  ["M7", 323.392, 112.000],
  ["M7", 324.736, 32.000],
  ["M7", 324.736, 72.000],
  ["M7", 324.736, 112.000],
  ["M7", 326.080, 32.000],
  ["M7", 326.080, 72.000],
  ["M7", 326.080, 112.000],
  ["M7", 327.424, 32.000],
  ["M7", 327.424, 72.000],
  ["M7", 327.424, 112.000],
  ["M7", 328.768, 32.000],
  ["M7", 328.768, 72.000],
  ["M7", 328.768, 112.000],
  ["M7", 330.112, 32.000],
  ["M7", 330.112, 72.000],
  ["M7", 330.112, 112.000],
  ["M7", 336.880, 32.000],
  ["M7", 336.880, 72.000],
  ["M7", 336.880, 112.000],
  ["M7", 347.680, 32.000],
  ["M7", 347.680, 72.000],
  ["M7", 347.680, 112.000],
  ["M7", 358.480, 32.000],
  ["M7", 358.480, 72.000],
  ["M7", 358.480, 112.000],
  ["M7", 369.280, 32.000],
  ["M7", 369.280, 72.000],
  ["M7", 369.280, 112.000],
  ["M7", 380.080, 32.000],
  ["M7", 380.080, 72.000],
  ["M7", 380.080, 112.000],
  ["M7", 390.880, 32.000],
  ["M7", 390.880, 72.000],
  ["M7", 390.880, 112.000],
  ["M7", 401.680, 32.000],
  ["M7", 401.680, 72.000],
  ["M7", 401.680, 112.000],
  ["M7", 412.480, 32.000],
  ["M7", 412.480, 72.000],
  ["M7", 412.480, 112.000],
  ["M7", 423.280, 32.000],
  ["M7", 423.280, 72.000],
  ["M7", 423.280, 112.000],
  ["M7", 434.080, 32.000],
  ["M7", 434.080, 72.000],
  ["M7", 434.080, 112.000],
  ["M7", 444.880, 32.000],
  ["M7", 444.880, 72.000],
  ["M7", 444.880, 112.000],
  ["M7", 455.680, 32.000],
  ["M7", 455.680, 72.000],
  ["M7", 455.680, 112.000],
  ["M7", 466.480, 32.000],
  ["M7", 466.480, 72.000],
  ["M7", 466.480, 112.000],
  ["M7", 477.280, 32.000],
  ["M7", 477.280, 72.000],
  ["M7", 477.280, 112.000],
  ["M7", 488.080, 32.000],
  ["M7", 488.080, 72.000],
  ["M7", 488.080, 112.000],
  ["M7", 498.880, 32.000],
  ["M7", 498.880, 72.000],
  ["M7", 498.880, 112.000],
  ["M7", 505.648, 32.000],
  ["M7", 505.648, 72.000],
  ["M7", 505.648, 112.000],
  ["M7", 506.992, 32.000],
  ["M7", 506.992, 72.000],
  ["M7", 506.992, 112.000],
  ["M7", 508.336, 32.000],
  ["M7", 508.336, 72.000],
  ["M7", 508.336, 112.000],
  ["M7", 509.680, 32.000],
  ["M7", 509.680, 72.000],
  ["M7", 509.680, 112.000],
  ["M7", 511.024, 32.000],
  ["M7", 511.024, 72.000],
  ["M7", 511.024, 112.000],
  ["M7", 512.368, 32.000],
  ["M7", 512.368, 72.000],
  ["M7", 512.368, 112.000],
  ["M7", 513.712, 32.000],
  ["M7", 513.712, 72.000],
  ["M7", 513.712, 112.000],
  ["M7", 520.480, 32.000],
  ["M7", 520.480, 72.000],
  ["M7", 520.480, 112.000],
  ["M7", 531.280, 32.000],
  ["M7", 531.280, 72.000],
  ["M7", 531.280, 112.000],
  ["M7", 542.080, 32.000],
  ["M7", 542.080, 72.000],
  ["M7", 542.080, 112.000],
  ["M7", 552.880, 32.000],
  ["M7", 552.880, 72.000],
  ["M7", 552.880, 112.000],
  ["M7", 563.680, 32.000],
  ["M7", 563.680, 72.000],
  ["M7", 563.680, 112.000],
  ["M7", 574.480, 32.000],
  ["M7", 574.480, 72.000],
  ["M7", 574.480, 112.000],
  ["M7", 585.280, 32.000],
  ["M7", 585.280, 72.000],
  ["M7", 585.280, 112.000],
  ["M7", 596.080, 32.000],
  ["M7", 596.080, 72.000],
  ["M7", 596.080, 112.000],
  ["M7", 606.880, 32.000],
  ["M7", 606.880, 72.000],
  ["M7", 606.880, 112.000],
  ["M7", 617.680, 32.000],
  ["M7", 617.680, 72.000],
  ["M7", 617.680, 112.000],
  ["M7", 628.480, 32.000],
  ["M7", 628.480, 72.000],
  ["M7", 628.480, 112.000],
  ["M7", 639.280, 32.000],
  ["M7", 639.280, 72.000],
  ["M7", 639.280, 112.000],
  ["M7", 650.080, 32.000],
  ["M7", 650.080, 72.000],
  ["M7", 650.080, 112.000],
  ["M7", 660.880, 32.000],
  ["M7", 660.880, 72.000],
  ["M7", 660.880, 112.000],
  ["M7", 671.680, 32.000],
  ["M7", 671.680, 72.000],
  ["M7", 671.680, 112.000],
  ["M7", 682.480, 32.000],
  ["M7", 682.480, 72.000],
  ["M7", 682.480, 112.000],
  ["M7", 689.248, 32.000],
  ["M7", 689.248, 72.000],
  ["M7", 689.248, 112.000],
  ["M7", 690.592, 32.000],
  ["M7", 690.592, 72.000],
  ["M7", 690.592, 112.000],
  ["M7", 691.936, 32.000],
  ["M7", 691.936, 72.000],
  ["M7", 691.936, 112.000],
  ["M7", 693.280, 32.000],
  ["M7", 693.280, 72.000],
  ["M7", 693.280, 112.000],
  ["M7", 694.624, 32.000],
  ["M7", 694.624, 72.000],
  ["M7", 694.624, 112.000],
  ["M7", 695.968, 32.000],
  ["M7", 695.968, 72.000],
  ["M7", 695.968, 112.000],
  ["M7", 697.312, 32.000],
  ["M7", 697.312, 72.000],
  ["M7", 697.312, 112.000],
  ["M7", 704.080, 32.000],
  ["M7", 704.080, 72.000],
  ["M7", 704.080, 112.000],
  ["M7", 714.880, 32.000],
  ["M7", 714.880, 72.000],
  ["M7", 714.880, 112.000],
  ["M7", 725.680, 32.000],
  ["M7", 725.680, 72.000],
  ["M7", 725.680, 112.000],
  ["M7", 736.480, 32.000],
  ["M7", 736.480, 72.000],
  ["M7", 736.480, 112.000],
  ["M7", 747.280, 32.000],
  ["M7", 747.280, 72.000],
  ["M7", 747.280, 112.000],
  ["M7", 758.080, 32.000],
  ["M7", 758.080, 72.000],
  ["M7", 758.080, 112.000],
  ["M7", 768.880, 32.000],
  ["M7", 768.880, 72.000],
  ["M7", 768.880, 112.000],
  ["M7", 779.680, 32.000],
  ["M7", 779.680, 72.000],
  ["M7", 779.680, 112.000],
  ["M7", 790.480, 32.000],
  ["M7", 790.480, 72.000],
  ["M7", 790.480, 112.000],
  ["M7", 801.280, 32.000],
  ["M7", 801.280, 72.000],
  ["M7", 801.280, 112.000],
  ["M7", 812.080, 32.000],
  ["M7", 812.080, 72.000],
  ["M7", 812.080, 112.000],
  ["M7", 822.880, 32.000],
  ["M7", 822.880, 72.000],
  ["M7", 822.880, 112.000],
  ["M7", 833.680, 32.000],
  ["M7", 833.680, 72.000],
  ["M7", 833.680, 112.000],
  ["M7", 844.480, 32.000],
  ["M7", 844.480, 72.000],
  ["M7", 844.480, 112.000],
  ["M7", 855.280, 32.000],
  ["M7", 855.280, 72.000],
  ["M7", 855.280, 112.000],
  ["M7", 866.080, 32.000],
  ["M7", 866.080, 72.000],
  ["M7", 866.080, 112.000],
  ["M7", 876.880, 32.000],
  ["M7", 876.880, 72.000],
  ["M7", 876.880, 112.000],
  ["M7", 887.680, 32.000],
  ["M7", 887.680, 72.000],
  ["M7", 887.680, 112.000],
  ["M7", 898.480, 32.000],
  ["M7", 898.480, 72.000],
  ["M7", 898.480, 112.000],
  ["M7", 905.248, 32.000],
  ["M7", 905.248, 72.000],
  ["M7", 905.248, 112.000],
  ["M7", 906.592, 32.000],
  ["M7", 906.592, 72.000],
  ["M7", 906.592, 112.000],
  ["M7", 907.936, 32.000],
  ["M7", 907.936, 72.000],
  ["M7", 907.936, 112.000],
  ["M7", 909.280, 32.000],
  ["M7", 909.280, 72.000],
  ["M7", 909.280, 112.000],
  ["M7", 910.624, 32.000],
  ["M7", 910.624, 72.000],
  ["M7", 910.624, 112.000],
  ["M7", 911.968, 32.000],
  ["M7", 911.968, 72.000],
  ["M7", 911.968, 112.000],
  ["M7", 913.312, 32.000],
  ["M7", 913.312, 72.000],
  ["M7", 913.312, 112.000],
  ["M7", 920.080, 32.000],
  ["M7", 920.080, 72.000],
  ["M7", 920.080, 112.000],
  ["M7", 930.880, 32.000],
  ["M7", 930.880, 72.000],
  ["M7", 930.880, 112.000],
  ["M7", 941.680, 32.000],
  ["M7", 941.680, 72.000],
  ["M7", 941.680, 112.000],
  ["M7", 952.480, 32.000],
  ["M7", 952.480, 72.000],
  ["M7", 952.480, 112.000],
  ["M7", 963.280, 32.000],
  ["M7", 963.280, 72.000],
  ["M7", 963.280, 112.000],
  ["M7", 974.080, 32.000],
  ["M7", 974.080, 72.000],
  ["M7", 974.080, 112.000],
  ["M7", 984.880, 32.000],
  ["M7", 984.880, 72.000],
  ["M7", 984.880, 112.000],
  ["M7", 995.680, 32.000],
  ["M7", 995.680, 72.000],
  ["M7", 995.680, 112.000],
  ["M7", 1006.480, 32.000],
  ["M7", 1006.480, 72.000],
  ["M7", 1006.480, 112.000],
  ["M7", 1017.280, 32.000],
  ["M7", 1017.280, 72.000],
  ["M7", 1017.280, 112.000],
]
