# lane_tile constraints common to both modes (times in ps, loads in fF)

# Clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
# The clock port gets no driving cell, because the timing model written from
# this file would otherwise count that cell into every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Inputs from the ends of the top
# Frame control and splat issue sit at the east end and the reset
# synchronizer at the west end, up to 450 um away, so these inputs leave
# the tile about a third of the cycle.
proc ports_except {patterns names} {
  set found {}
  foreach port [get_ports $patterns] {
    if {[get_full_name $port] ni $names} {
      lappend found $port
    }
  }
  return $found
}
set wake_valids {pose_valid win_valid sample_valid seg_valid}
set far_inputs [ports_except {core_rst_n scan_in* pose_* sample_* hold} $wake_valids]
set_input_delay {*}$core -max 550 $far_inputs
set_input_delay {*}$core -min 20 $far_inputs

# Window origin
# The window origin feeds the lane's column adder in the same cycle, so it
# leaves the tile 100 ps more than the other far inputs. Frame control drives
# it from a register, which needs about 250 ps to cross the top.
set window_inputs [ports_except {win_*} $wake_valids]
set_input_delay {*}$core -max 450 $window_inputs
set_input_delay {*}$core -min 20 $window_inputs

# Lane number
# The top ties lane_index with tie cells beside the tile's pin edge, so it
# never switches; 50 ps covers the tie cell and its stub.
set_input_delay {*}$core -max 50 [get_ports lane_index*]
set_input_delay {*}$core -min 0 [get_ports lane_index*]

# Gather inputs from the band column beside the tile
# The gather registers stand next to the tile, so these inputs arrive early
# and leave the tile more of the cycle for its row-above select.
set column_inputs [get_ports {gather_*}]
set_input_delay {*}$core -max 350 $column_inputs
set_input_delay {*}$core -min 20 $column_inputs

# Segment broadcast
# The texel select sits between these pins and the first register. The top
# registers the segment and drives it along the band to all eight tiles.
set broadcast_inputs [ports_except {seg_*} $wake_valids]
set_input_delay {*}$core -max 450 $broadcast_inputs
set_input_delay {*}$core -min 20 $broadcast_inputs

# Input valids
# The valids also open the tile's root clock gate, which sits at the root of
# the tree and takes the clock about 250 ps before the registers' mean, so
# they keep 150 ps less than the other inputs from the far end.
set_input_delay {*}$core -max 400 [get_ports $wake_valids]
set_input_delay {*}$core -min 20 [get_ports $wake_valids]

# Outputs to the crossbar, the segment scheduler and the write path
set tile_outputs [get_ports {splat_* fp_* pix_* scan_out*}]
set_output_delay {*}$core -max 550 $tile_outputs
set_output_delay {*}$core -min 0 $tile_outputs
