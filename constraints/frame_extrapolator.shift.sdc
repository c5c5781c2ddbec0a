# frame_extrapolator, scan shift
set core_period 10000
set scan_port_delay 470

# Shift holds scan enable and test mode high, which selects the scan inputs
# and opens every clock gate.
set_case_analysis 1 [get_ports {scan_en test_mode}]

source [file join [file dirname [info script]] frame_extrapolator.sdc]

# Clock drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_clk ring_clk}]
