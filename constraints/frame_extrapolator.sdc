# frame_extrapolator constraints common to both modes (times in ps, loads in fF)

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Register ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their delays carry twice the margin.
set srams [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# Drivers and loads
# The clock ports get no driving cell, because it would be counted into
# every arc of a timing model written from this file.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# AXI4 read and write masters to the NoC
set_input_delay {*}$core -max 470 [get_ports {axi_rd_* axi_wr_*} -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports {axi_rd_* axi_wr_*} -filter "direction == input"]
set_output_delay {*}$core -max 470 [get_ports {axi_rd_* axi_wr_*} -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports {axi_rd_* axi_wr_*} -filter "direction == output"]

# Frame-start and pose-latch strobes from the display controller
set_input_delay {*}$core -max 380 [get_ports dc_*]
set_input_delay {*}$core -min 0 [get_ports dc_*]

# Register ring
set_input_delay {*}$ring -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# Scan chains
# Every scan port counts on the core clock. The few chains on the ring clock
# then cross to it at their ends, under the bound of the clock crossings.
# The tester's budget of 470 ps applies in shift only. In functional mode
# nothing samples a scan port, so it keeps 100 ps outside the block, and
# the placement and repair stages give it the whole cycle, which lets the
# top's own chains end far from their pins.
if {![info exists scan_port_delay]} {
  set scan_port_delay 0
}
set_input_delay {*}$core -max $scan_port_delay [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max $scan_port_delay [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Clock crossings
# Every crossing is a held value under a synchronized handshake or a single
# synchronized flag. We bound each direction to one core period so that a
# held word settles well inside the two-stage synchronizer's delay, and we
# drop hold, which has no meaning between unrelated clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Resets
# Both resets assert asynchronously at their synchronizers. Each pin gets a
# zero delay on its own clock so that it is constrained at all, and a bound
# of one core period that replaces its recovery check. Hold is dropped,
# since the release is retimed inside the synchronizer.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
