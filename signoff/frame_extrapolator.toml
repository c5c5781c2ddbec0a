include = "signoff/frame_extrapolator.limits.toml"
design = "designs/frame_extrapolator.json"

# Eight tiles and 22 SRAMs: every tool gets four times its usual time
patience = 4

[files]
synth = "build/flow/frame_extrapolator/synth.v"
odb = "build/flow/frame_extrapolator/final.odb"
gds = "build/flow/frame_extrapolator/final.gds"

# The project's own port budgets: the scan ports, with the tester's budget
# in shift and 100 ps in func, where nothing samples them, and in
# shift mode the functional ports, which the SDC keeps at their functional
# budgets. Clocks, resets, scan_en and test_mode take the same driver as
# the other inputs.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

[[mode]]
name = "func"
sdc = ["constraints/frame_extrapolator.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frame_extrapolator.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# The hardened lane tile, from its own run
[[macro]]
name = "lane_tile"
lef = "build/flow/lane_tile/lane_tile.lef"
gds = "build/flow/lane_tile/final.gds"
lib = { slow = "build/flow/lane_tile/lane_tile_slow.lib", fast = "build/flow/lane_tile/lane_tile_fast.lib", typical = "build/flow/lane_tile/lane_tile_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after global placement"

[power]
workload = "test=workload"
