# lane_tile, functional mode
set core_period 941.176

# The scan enable is low in functional operation. Every clock gate then
# follows its own enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] lane_tile.sdc]

# Clock driver
# Kept out of the shared file, because the tile's timing model is written
# from that file and would count this cell into every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports core_clk]
