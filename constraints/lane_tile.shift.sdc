# lane_tile, scan shift
set core_period 10000

# Shift holds the scan enable high, which selects the scan inputs and opens
# every clock gate.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] lane_tile.sdc]
