# Top clock tree after the tree builder: balance the gated trees by hand
# The tiles' registers sit 252 to 322 ps behind their clock pin at SS
# (run tile-06), so a tile pin counts with 290 ps added.
set balance_clock core_clk
set balance_tile_latency 290.0
set balance_quantile 0.99
set balance_tolerance 10.0
set balance_unit_delay 22.0
set balance_passes 5
set balance_buffer BUFx2_ASAP7_75t_R
set balance_strong_buffer BUFx8_ASAP7_75t_L
set balance_max_chain 16

# The core and ring reset stages outside every clock gate keep the root's
# early clock. Padded to the gated registers, the core reset stage's output
# reached the unit clock gates' enables, which are clocked at about the
# root's latency, 75 ps late after repair (run top-08). Leaving every
# ungated register early instead broke 14,145 hold checks on the scan
# chains that mix them with gated ones (run top-08).
set balance_early_registers {u_core_reset.* u_ring_reset.*}
source flow/frame_extrapolator/clock_balance.tcl
