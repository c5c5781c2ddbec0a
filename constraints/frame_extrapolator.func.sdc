# frame_extrapolator, functional mode
set core_period 941.176
set scan_port_delay 100

# Scan enable and test mode are low in functional operation. Every clock
# gate then follows its own enable.
set_case_analysis 0 [get_ports {scan_en test_mode}]

source [file join [file dirname [info script]] frame_extrapolator.sdc]

# Clock drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_clk ring_clk}]
