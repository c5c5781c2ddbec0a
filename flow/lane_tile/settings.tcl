# lane_tile flow settings by stage

# Libraries
set sram_macros {}
set hardened_blocks {}

# Constraints
# The stages read the constraints common to both modes, with the scan enable
# left free, so that repair buffers its tree and fixes hold on the shift
# paths. The reports read each mode's own file.
set core_period 941.176

# Floorplan
# Outline fixed at RTL freeze (um)
set die_size {110.592 56.160}
set core_margin 1.08
set pin_layers {M3 M5}

# Taps and power grid
set tap_distance 25
set supply_top_layer M6

# Placement
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.70

# Scan
set scan_chain_limit 250

# Threshold recovery
set slvt_target 0.25
set vt_margins {300 200 150 100 60}

# Clock tree
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_options {}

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
set layer_adjustments {M2 0.4 M3 0.25 M4 0.25 M5 0.25 M6 0.25}
set grt_iterations 100
set route_iterations 64

# No repair on the routed database: the stage passes it on (flow/repair.tcl)
set repair_on_route 0
