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

# Fixed AXI fields
[[allow]]
what = "constant_output"
names = ["axi_rd_arlen", "axi_rd_arsize", "axi_rd_arburst", "axi_wr_awlen", "axi_wr_awsize", "axi_wr_awburst", "axi_wr_wstrb"]
reason = "single-beat 64-byte INCR reads, four-beat 32-byte INCR writes with every strobe set"

# Inputs the block does not use
[[allow]]
what = "unread_input"
names = ["axi_rd_rlast", "test_mode"]
reason = "every read is one beat, so rlast carries nothing; test_mode is for the tester, and the clock gates take scan_en as their test enable"

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "each pin clears its own domain's two-stage reset synchronizer, which releases on the second clock edge"

# Commit handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.commit_request", "u_config_core.commit_acknowledge"]
reason = "the commit request and acknowledge are levels, each through a two-stage synchronizer"

# Out-of-reset flags. Since the RTL revision the ring's flag is the ring
# reset synchronizer's output itself, and the core's is its own register
# (run top-14: the entry for the frozen RTL's flag registers matched
# nothing).
[[crossing]]
scheme = "synchroniser"
from = ["u_config_core.core_alive", "u_ring_reset.rst_n_sync"]
reason = "each domain's out-of-reset flag, through a two-stage synchronizer in the other domain"

# Status flags to the ring
[[crossing]]
scheme = "synchroniser"
from = ["u_config_core.configured", "u_frame_ctrl.frame_active", "u_config_core.latched_valid", "u_config_core.status_start_ignored", "u_config_core.status_read_error", "u_config_core.status_write_error"]
reason = "STATUS bits kept in the core, one synchronizer each"

# The SDC times every scan port on core_clk, so the chains on ring_clk
# cross to it at their last flop. Nothing samples scan_out outside shift
# mode, where both clocks run in phase.
[[crossing]]
scheme = "other"
from = ["u_ring_node.*"]
to = ["scan_out"]
reason = "ring_clk scan chain ends at scan_out, which is only read in shift mode"

# Shadow copy
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.*"]
to = ["u_config_core.tentative_*"]
reason = "ring writes to the shadow are refused while a commit is pending, and the copy's clock gate opens on the synchronized request and ring-alive flag"

[power]
workload = "test=workload"
