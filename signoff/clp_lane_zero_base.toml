include = "signoff/clp_lane.limits.toml"
name = "clp_lane-zero_base"
design = "build/eco/zero_base/clp_lane.json"

# clk_dram is clk_core divided by two at the central tap, and its rising edges coincide with
# clk_core's, so paths between them are single-cycle paths of clk_core
related_clocks = [["clk_core", "clk_dram"]]

[files]
synth = "build/flow/clp_lane_zero_base/synth.v"
odb = "build/flow/clp_lane_zero_base/final.odb"
gds = "build/flow/clp_lane_zero_base/final.gds"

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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from its clk_core flops to its clk_dram flops"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "every partition has the same test ports; the lane has no clock mux, so test_mode reaches nothing inside it"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# the bench is the whole block's, whose remap holds the other two SRAMs
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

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

[frozen]
start = "build/flow/clp_lane_seal_residue/final.odb"
keep = ["clock_tree", "ports", "pins", "pin_order", "outline"]
except = ["u_compress.g_slot*.slot_zero_base_reg", "u_compress.u_encode.fit_zero_base_reg", "u_compress.out_bits[3]_reg",
  "u_compress.out_size[3]_reg", "u_compress.remaining[3]_reg", "u_expand.line_mode[7]_reg"]
reason = "the registers that ECO 2 adds (the seven slots' zero-base bits, the code 7 fit, a fourth bit of the chunk bits, size and remaining count, and the expander's eighth line mode) join existing leaves of their clocks"

[[goal]]
figure = "cells_added"
max = 150

# 1% of the placed cells of revision A's lane
[[goal]]
figure = "cells_moved"
max = 392
