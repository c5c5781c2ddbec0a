# Top clock tree set-up
source flow/frame_extrapolator/sram_clock_buffers.tcl

# Clock gate clones, no balancing against the tiles' insertion delay, and
# no non-default rule
# The tree builder counts each clock gate as a sink with its own latency
# and pads the plain registers' tree to the slowest of them and the tiles,
# which put 650 ps of delay buffers at its root. Cloning the gates and
# leaving the insertion delay out gave the narrowest arrivals of the trial
# trees (run top-07). With overflow left, the global router takes the
# non-default rule off one clock net and starts its overflow iterations
# again, which it did twice in a row without converging (run top-08), so
# the tree gets none.
source flow/frame_extrapolator/clock_gate_clones.tcl
set cts_options {-no_insertion_delay -apply_ndr none}

# The clones and the SRAM clock buffers are legalized before the tree is
# built, so that the tree starts from where they stay.
detailed_placement
