# frame_extrapolator: top level of the depth-reprojection frame extrapolator

kind = "block"
kit = "asap7"
# Size ceiling at twice the requirements' estimate of 17,000 cells for the top,
# since synthesis settings alone move the count by half.
cells = 34000

# core clock
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.94118
uncertainty_ns = [0.008, 0.028]

# register ring clock
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# AXI4 read and write masters to the NoC
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# frame-start and pose-latch strobes from the display controller
[[timing.port]]
name = "dc_*"
modes = ["func"]
input_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_L"

# register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]
load_ff = 5

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeregfile_64x64 = 1.0

[[goal]]
figure = "bench_cycles_per_tile"
max = 150

[[goal]]
figure = "bench_min_cycles_per_tile"
max = 120

# outline fixed at RTL freeze: 632.880 x 213.840 um
[[goal]]
figure = "die_area_um2"
max = 135335.1
