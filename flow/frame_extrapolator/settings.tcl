# frame_extrapolator flow settings by stage

# Libraries
set sram_macros {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64}
set hardened_blocks {lane_tile}

# Constraints
# The stages read the constraints common to both modes, with scan enable and
# test mode left free, so that repair buffers their trees and fixes hold on
# the shift paths. The reports read each mode's own file.
set core_period 941.176

# Floorplan
# Outline fixed at RTL freeze (um)
set die_size {632.880 213.840}
set core_margin 2.16
set west_end 12.0
set tile_channel 8.0
set sram_channel 10.0
set macro_halo 2.0

# Taps and power grid
# Row pieces in the tile channels are under 4 um wide between the halos, too
# narrow for the M5 columns, so rows shorter than 6 um are removed and the
# channels carry wires only.
set tap_distance 25
set row_min_width 6.0
set supply_top_layer M9

# Placement
set signal_layers M2-M7
set clock_layers M4-M7
# The standard cells take 21.6% of the free core, and at a target density
# of 0.70 the placer packed the crossbar and the band register's
# neighbourhood into the band's middle, where every horizontal wire of the
# band must cross the splat buffers' column: the revised RTL's trial route of
# the placed top (five iterations, the global route's adjustments) left 435
# GCells over capacity, 358 at 0.40 and 372 at 0.50, and with the lighter
# layer adjustments below 55 at 0.70 and 5 at 0.40. Setup after the scan
# stage's repair, on the gather sequencer's carried candidate compare, was
# +0.4 ps at 0.70, -32.9 ps at 0.50 and -45.4 ps at 0.40, so the target is
# set between.
set place_density 0.55

# Scan
set scan_chain_limit 250
set chain_pin_layer M7
set chain_pin_pitch 0.064
set chain_pin_offset 0.016
set chain_pin_width 0.032

# Threshold recovery
set slvt_target 0.25
set vt_margins {300 200 150 100 60}

# Clock tree
# A leaf buffer (BUFx8) drives at most 20 sinks within a 24 um square, at
# under 60 ps of slew at TT. The clock gates are cloned to the same clusters.
# The tree is built without balancing against the tiles' insertion delay,
# which padded the plain registers' tree with 650 ps of delay buffers (run
# top-07), and without a non-default rule, which the global router took off
# one clock net at a time and then restarted its overflow iterations (run
# top-08).
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_leaf_buffer BUFx8_ASAP7_75t_L
set cts_leaf_fanout 20
set cts_leaf_size 24
set cts_options [list -sink_clustering_buffer $cts_leaf_buffer -sink_clustering_size $cts_leaf_fanout \
  -sink_clustering_max_diameter $cts_leaf_size -no_insertion_delay -apply_ndr none]

# Intended clock offsets of the balancing at the tree and global route stages
# The write data registers load on axi_wr_wready, whose budget leaves the
# block 471 ps of the cycle, counted from the reference register's late
# arrival. At top-22's global route the path to axi_wr_wdata[184] missed by
# 10.0 ps with 335.0 ps of data path, capture clock 588.0 ps (early) against
# the reference's 672.2 ps (late), while the same register's output path
# kept 155.8 ps. The registers are therefore clocked 20 ps after the
# target; a port register may lie 47.1 ps from the mean (the specification's
# window), which leaves 27 ps for the route's spread.
set balance_offsets {core_clk {u_write_path.axi_wr_wdata*/CLK 20.0}}

# Slew and capacitance margin of the repairs before routing (%)
# The routed tile of run tile-07 read eight pins of a 98-load net 0.7 ps
# over the 320 ps slew limit at FF, which the placement estimate had passed,
# so the repairs before routing aim 10% below the limits.
set slew_margin 10

# Repair margins (ps)
# Hold keeps 10 ps because hold inside the tile reads a few ps worse in flat
# timing at the top than in the tile alone.
set setup_margin 5
set hold_margin 10

# Global and detailed route
# Share of each layer's tracks that the global route keeps back for the
# detailed router. At 0.3 on M2 and 0.15 above, the revised top's band was
# over capacity at its cuts through the splat buffers, where only M6 crosses
# a buffer: the trial route of the placed top left 358 GCells over capacity
# after five iterations at a target density of 0.40, 5 with 0.2 on M2 and
# 0.1 above, and 31 with 0.3 on M2 and 0.05 above; with the clock tree and
# its hold buffers (top-13's tree stage), 727 and 196. M2 keeps the larger
# share for the cells' pin access. The global route's repairs and the routed
# repair's incremental routes use the same shares.
set layer_adjustments {M2 0.2 M3 0.1 M4 0.1 M5 0.1 M6 0.1 M7 0.1}
set grt_iterations 100
set route_iterations 64

# Repair on the routed database with a second detailed route (flow/repair.tcl)
set repair_on_route 1
