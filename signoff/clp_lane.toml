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

# the DRAM-side ports pass the top's south band unregistered: the top's budget plus the band
[[timing.port]]
name = "pg_*"
input_ns = [0.0, 0.980]
output_ns = [0.0, 0.980]

# every other port is registered in the top within about 25 um of the partition
[[timing.port]]
name = "*"
input_ns = [0.0, 0.170]
output_ns = [0.0, 0.130]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0
