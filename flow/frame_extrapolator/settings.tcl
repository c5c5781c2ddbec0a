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
set utilization 0.56
set aspect_ratio 3.0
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
set place_density 0.70

# Scan
set scan_chain_limit 250

# Threshold recovery
set slvt_target 0.25
set vt_margins {300 200 150 100 60}
