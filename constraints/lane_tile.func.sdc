# lane_tile, functional mode
set core_period 941.176

# The scan enable is low in functional operation. Every clock gate then
# follows its own enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] lane_tile.sdc]
