include = "signoff/lane_tile.limits.toml"
design = "designs/lane_tile.json"

[files]
synth = "build/flow/lane_tile/synth.v"
odb = "build/flow/lane_tile/final.odb"
gds = "build/flow/lane_tile/final.gds"

# Port budgets of the tile, from the floorplan (the plan's implementation
# flow section). The gather and segment inputs come from registers in the
# band column beside the tile and keep more of the cycle for the tile's own
# select logic. lane_index is tied at the top.
# The valids that open the root clock gate
[[timing.port]]
name = "pose_valid"
input_ns = [0.02, 0.40]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "win_valid"
input_ns = [0.02, 0.40]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "sample_valid"
input_ns = [0.02, 0.40]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "seg_valid"
input_ns = [0.02, 0.40]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "win_*"
input_ns = [0.02, 0.45]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "gather_*"
input_ns = [0.02, 0.35]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "seg_*"
input_ns = [0.02, 0.45]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "lane_index*"
input_ns = [0.0, 0.05]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*"
input_ns = [0.02, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[mode]]
name = "func"
sdc = ["constraints/lane_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_tile.shift.sdc"]

# The top's memories, simulated around the tile in the top's testbench
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after global placement"
