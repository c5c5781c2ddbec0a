include = "signoff/lane_tile.limits.toml"
design = "designs/lane_tile.json"

[files]
synth = "build/flow/lane_tile/synth.v"
odb = "build/flow/lane_tile/final.odb"
gds = "build/flow/lane_tile/final.gds"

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
