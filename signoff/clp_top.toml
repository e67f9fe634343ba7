include = "signoff/clp_top.limits.toml"
design = "designs/clp_top.json"
patience = 4

# clk_dram is clk_core divided by two at the central tap, and its rising edges coincide with
# clk_core's, so paths between them are single-cycle paths of clk_core
related_clocks = [["clk_core", "clk_dram"]]

[files]
synth = "build/flow/clp_top/synth.v"
odb = "build/flow/clp_top/final.odb"
gds = "build/flow/clp_top/final.gds"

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

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name = "clp_lane"
lef = "build/flow/clp_lane/clp_lane.lef"
gds = "build/flow/clp_lane/final.gds"
lib = { slow = "build/flow/clp_lane/clp_lane_SS.lib", typical = "build/flow/clp_lane/clp_lane_TT.lib", fast = "build/flow/clp_lane/clp_lane_FF.lib" }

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
