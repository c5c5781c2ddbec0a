# Top clock tree set-up
source flow/frame_extrapolator/sram_clock_buffers.tcl

# Clock gate clones, and no balancing against the tiles' insertion delay
# The tree builder counts each clock gate as a sink with its own latency
# and pads the plain registers' tree to the slowest of them and the tiles,
# which put 650 ps of delay buffers at its root. Cloning the gates and
# leaving the insertion delay out gave the narrowest arrivals of the trial
# trees (run top-07).
source flow/frame_extrapolator/clock_gate_clones.tcl
set cts_options {-no_insertion_delay}

# The clones and the SRAM clock buffers are legalized before the tree is
# built: left at their sinks' centres, a clone moved up to 50 um when the
# tree's placement was legalized, and one then drove 20 fF at 260 ps of
# slew, 230 ps after its sibling (run top-08).
detailed_placement
