include = "signoff/clp_lane.limits.toml"
design = "designs/clp_lane.json"

[files]
synth = "build/flow/clp_lane/synth.v"
odb = "build/flow/clp_lane/final.odb"
gds = "build/flow/clp_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/clp_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clp_lane.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after global placement"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]
